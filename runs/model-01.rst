model-01: protocol models
=========================

``make model`` at commit c94f4b1, rumur on one thread. Two Murphi models of the read-ID and tile-group protocol were run
at the smallest size at which requests collide, each complete and then with one rule removed.

.. list-table::
   :header-rows: 1

   * - run
     - rule removed
     - verdict
     - states
   * - fill
     - none
     - No error found
     - 15,282
   * - xpose
     - none
     - No error found (17 s)
     - 68,202
   * - fill_r4
     - slot looked up at the skid head, not at capture
     - beat placed at the wrong row or beat
     - 39
   * - fill_first_gather
     - a first gather waits for the group's previous tile to complete
     - deadlock
     - 2,064
   * - fill_one_waiting
     - at most one tile waits for a group
     - waiting tile is next but one
     - 11,754
   * - xpose_r2
     - only the next-due tile writes through
     - the staging holds rows of the next-due tile only
     - 189

The deadlock was not in the plan: a beat of tile k+2 waits at the head of the skid buffer for a group whose tile k still
lacks a beat that is queued behind it. The first-gather rule went into the specification before the fill scheduler was
written. Two further decisions came from edited runs of the pipeline model: a first gather that allocates a group in the
cycle of its release must see the released state, and read-back must take priority over the skid buffer, since waiting
for idle cycles lets a tile complete with rows missing from an empty staging. The counterexamples became the bench runs
``interleave`` (R4), ``late_burst`` (R2) and ``drain_stall`` (R3). The models leave out data widths, the mask and output
stages and resets; ``model/murphi/README.rst`` gives the sizes and the step lists.
