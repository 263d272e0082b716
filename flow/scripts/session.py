"""An OpenROAD session for the database scripts, with Tcl errors raised."""

import sys

from openroad import Design, Tech


class Session:
    def __init__(self):
        self.tech = Tech()
        self.design = Design(self.tech)

    def tcl(self, command):
        # evalTclString hands an error back as its result, so the status is caught in Tcl
        status = self.design.evalTclString(f"set ::session_status [catch {{{command}}} ::session_result]")
        result = self.design.evalTclString("set ::session_result")
        if status != "0":
            sys.exit(f"{command.split()[0]}: {result}")
        return result

    @property
    def block(self):
        return self.design.getBlock()
