route-02: a gate for each nozzle row, gates split by extent, repair rounds at global route
=========================================================================================

``make final`` from synthesis, eight threads (six for the post-route stage), on the working tree of commit fffb619
(RTL of a583c22) with the stage's restart on DRT-1231 of 25cab2b, so the post-route stage ran one round. Figures from
the flow's reports in ``build/pge/reports``; from this run on, the routed database is extracted as sign-off extracts it
(SPEF written and read back, cut resistances set), and the final stage's setup slack equalled sign-off's to 0.1 ps
(full-02).

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - cell area (um2)
     - WNS / TNS at SS (ps)
     - hold at FF (ps)
     - other
   * - 1_synth
     - 41,141
     - 5,601 (17,198 with SRAMs)
     -
     -
     - 1,067 clock gates (1,024 nozzle-row gates in the staging)
   * - 4_place
     - 43,401
     - 6,849
     - +0.7 / 0 (ideal clock)
     - -2.6
     - RVT only; core 208.2 x 138.2 um
   * - 5_cts
     - 47,211
     - 7,692
     - +0.1 / 0
     - +3.1
     - gates split to 2,500 (at most 16 registers within 24 um); 1,139 tree buffers; SLVT 8.6%
   * - 6_1_groute
     - 47,774
     - 7,767
     - 0.0 / 0 (wire estimate)
     - +8.4
     - three repair rounds: -68.5 / -15.3 before, -126.3 / +0.3 after the first reroute, -44.9 / +8.4 after the
       second; overflow 0
   * - 6_2_droute
     -
     -
     - -55.2 / -2,425 (extracted)
     - +2.8
     - 41 min; router markers 0; 162 slew misses (staging gate SE and ENA pins, up to 379 ps against 320)
   * - 6_3_eco (one round)
     - 47,804
     - 7,776
     -
     -
     - 30 cells added, 107 resized or moved, 336 nets routed again in 18 min, markers 0
   * - 6_final
     - 47,804
     - 7,776
     - -43.0 / -1,343 (extracted)
     - +4.5
     - GDS written

The single repair round resized gates whose nets then had no parasitics, and the resizer fell back to wire-load models
without wire: it reported +0.1 ps, where extraction read -43.0 ps. The worst path runs from the drain beat counter
through the staging's 31-way column select to ``beat_data``, with the launch clock 48 ps later than the capture clock.

Clock tree on the final layout, own check on sign-off's parasitics (``make signoff``, full-02)::

    func  slow     clk     8890        405.7        296.9     108.8
    func  typical  clk     8890        319.7        231.2      88.5
    func  fast     clk     8890        276.1        195.4      80.7

The latest registers stand in the southeast, farthest from the root at the core's centre; 129 ps of the insertion at SS
lie between the port at the northwest corner and the root buffer. Clock pin slew, which was 149 ps at TT in full-01,
passes sign-off's limit of 60 ps.

Experiments at the tree stage on this placement (placement estimates, SS, latest and skew): the stock settings above,
396 and 100 ps; sink clusters of 30 within 60 um, 409 and 123 ps (2,633 pins over 60 ps of slew); a BUFx24 root with
BUFx16f in the list, 386 and 101 ps; both, 381 and 111 ps; a trunk from the port to a spine buffer at the centre and a
tap in each third of the core, with the builder working below the taps, 376 and 69 ps. The trunk was not carried
further in this run.

.. image:: route-02/layout.png
