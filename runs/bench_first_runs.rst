First testbench runs
====================

The top-level testbench was written from the specification and run on the first RTL of both levels. None of its nine runs passed. Each failure was traced to its cause before anything was changed.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - failure
     - cause
     - fix
   * - ``req_ready`` high at the first edge after a reset
     - the specification asked for one more cycle
     - the specification now numbers the reset edges exactly (first transfer at edge 7), and the bench follows it
   * - hit latency 5 in every run
     - the bench counted to the edge at which the output is taken
     - the specification defines the latency to the edge at which ``out_valid`` rises, and the bench prints 4
   * - hits of three streams delayed while one walks (560 of 1,000 accepted, latency up to 11)
     - a request accepted while a replay took P0 waited in a skid buffer, and every ready bit fell
     - P0 slots are planned a cycle ahead, the skid buffer is gone, and a stream is held only while its own replay queue holds requests
   * - lookups lost at a configuration reset
     - the four held misses had not started, as ENABLE requires
     - the bench now starts one miss for each lookup engine before the reset
   * - assertions at 1 ns from a random start
     - the assertions checked state before any reset had acted
     - every assertion waits until its module's reset has acted

After the fixes all nine runs pass, with ``translations_per_kcycle`` 1000, ``hit_latency_cycles`` 4 and ``invalidation_cycles`` 3, and coverage of 100% of lines and branches at the slice. The hitting streams lose at most two input cycles for each walk of the fourth (994 of 1,000 in the workload's window with three walks).

The core reset's minimum length was also raised from 4 to 8 cycles: the walker enters reset five edges after the memory interconnect, which is reset by the pin itself, and with 4 cycles the interconnect could take a read from the walker's old state and return it after the reset.
