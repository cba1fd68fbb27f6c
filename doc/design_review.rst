.. ===========================================================================
.. design_review.rst : faults found in the plan and their fixes
.. ===========================================================================

===================
Plan Review Results
===================

1 Findings
==========

The plan was worked through by concrete cases before design work, once at
the start and once more later, against the requirements alone. Each fault
that a case showed is listed below with its fix and the test or run that
covers it. No requirement was eased. The tests named are runs of the
top-level testbench (``+test=NAME``) or flow runs recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-1
     - An offset in the fifth run of a chunk needed a second seven-cycle
       pass, so the first burst came at edge 18 against 14, and a slice fell
       to about 0.2 bursts a cycle.
     - high
     - A chunk maps to at most four runs, and the update unit refuses a
       level-1 count above 4, so every lookup takes one pass.
     - ``latency`` (offsets in each run of 1- to 4-run chunks), ``errors``
       (count 5 refused and counted)
   * - R-2
     - Stage U compared all four fetched runs, so an offset beyond region A's
       last run matched a run of region B and read B's host memory with good
       status.
     - high
     - Only runs below the chunk's count are compared, and run starts are
       relative to the chunk.
     - ``errors`` (adjacent regions, offset past A's last run ends UNMAPPED)
   * - R-3
     - A run cursor kept across passes went stale after a level-1 update and
       ended a mapped request as unmapped.
     - medium
     - No cursor is kept: every pass looks its tables up afresh. An update is
       visible from the next pass of a request in flight.
     - ``updates`` (run base rewritten in mid-request)
   * - R-4
     - With ``bst_valid`` and ``bst_ready`` both registered, a burst port
       lost or repeated a burst, or ran at half rate.
     - high
     - A two-entry output skid buffer at each burst port, in which
       ``bst_ready`` also selects.
     - ``stalls`` (random ready, no loss or repeat), ``workload`` (one burst
       a cycle)
   * - R-5
     - Arbiters see only FIFO heads, so one engine that holds ``bst_ready``
       low stalls lanes that other engines share, and uniform traffic
       saturates near 0.6 bursts a cycle per port.
     - medium
     - No hardware change, because queues per slice and engine would cost
       more than the top's planned size. The specification states the
       property (section 7.2).
     - ``stalls`` (one engine stalled, all transfers complete after release),
       ``uniform`` (rate printed)
   * - R-6
     - A core reset during an APB handshake left ``pready`` low for the whole
       reset and replayed the write after it.
     - high
     - The core reset is also synchronised into ``pclk``, and the transfer
       control reads that state only through a second synchroniser. A
       waiting access ends with ``PSLVERR``, and the core side acts only on
       a new access.
     - ``core_reset`` (short and long pulses, access waiting and during
       reset), register handshake bench (``make handshake``)
   * - R-7
     - ``req_ready`` stayed high in the cycle in which the reset asserted, and
       rose two cycles before the slices left reset.
     - high
     - Port valid and ready flops have an asynchronous clear and open only
       after every slice reports its tables cleared.
     - ``core_reset``, ``apb_reset`` (transfers at the asserting edge and in
       the first cycle after release)
   * - R-8
     - Port register, hash, arbiter, 8:1 multiplexer and a 590 um lane in one
       cycle came to about 870 ps on M6 at SS.
     - high
     - A lane launch register after arbitration. Lanes carry no logic, and
       the longest go on M6. Latency is 12 of 14 cycles.
     - Run: placed timing of the top at SS (runs/)
   * - R-9
     - 1,040 request pins on M6 need 67 to 133 um, more than the 60 um spine
       edge.
     - medium
     - Port strips 15 um wide along the west and east edges, pins spread
       along the whole edge on M4 and M6.
     - Run: floorplan check of the top (pin sides, layers, spacing)
   * - R-10
     - The nine macros left about 26 um for four pin channels in a 160 um
       wide slice.
     - medium
     - The outline is set from a macro placement at 66% utilization.
     - Run: slice floorplan check (utilization, channel widths)
   * - R-11
     - Tables hold random words after power-up. A valid request whose chunk
       has one run read three never-written run words, and their parity
       failed seven times in eight. Whether a core reset kept the tables was
       not stated.
     - high
     - After every core reset each slice writes zero words, which have good
       parity, to every row before its ports open. Parity is checked only on
       runs below the count. Section 10.1 states that a core reset clears the
       tables.
     - ``powerup`` (count 1 with runs 9 to 11 never written, random memory
       start), ``core_reset`` (entry written before the reset misses after
       it)
   * - R-12
     - A pass that found the burst output full wrote back unchanged. With
       24 contexts and an output that freed every second cycle, the same
       twelve contexts were refused in every round and starved while traffic
       lasted.
     - high
     - Each lookup pass reserves an entry of a ten-entry burst output queue
       before it issues, so no pass is refused, and contexts issue in
       round-robin order.
     - ``stalls`` (the starvation case: slice 0 full of long requests for
       engine 0 while slice 1 also sends to it, first burst within a bound)
   * - R-13
     - A validity row of 256 bits cannot hold a bit for each of the 512
       pages of a 2 MB run, and the plan did not say how a run finds its
       bits, so a truncated index checked another page.
     - high
     - Each run word has an all-valid flag and a bitmap row. A run that is
       not all valid uses one bit for each 4 KB host page, 255 to a row, from
       its bitmap row on (section 5.5).
     - ``validity`` (page 300 of a 2 MB run invalid, row crossing)
   * - R-14
     - An accepted update could not be known to have taken effect. A burst
       made before an invalidation could wait in a landing FIFO behind a
       stalled engine and leave with good status after software freed the
       page.
     - high
     - Order between updates and traffic is free until the update is counted
       in the slice's ``UPD_DONE`` register, which advances only once the
       table is written and every burst of a pass issued before the update
       has left the burst ports, followed for each engine on its own
       (section 8).
     - ``updates`` (each of slices 0 to 6 holds a burst at a stalled port
       while engine 1 takes later bursts of that slice, then the updates are
       written; ``UPD_DONE`` held until the stalled burst leaves)
   * - R-15
     - Port delays had no stated clock arrival, although port registers are
       clocked about 580 ps after the clock pin. Counted from the pin, a
       burst output would need over 1,000 ps.
     - medium
     - Core port delays count from the mean clock arrival at the port
       registers, which the constraints apply and which the integration
       notes give to the neighbouring blocks at SS and FF.
     - Sign-off check ``sdc`` and ``clocks`` (registers on port paths near
       the mean arrival), tap-arrival report
   * - R-16
     - Full-height macro columns cut the slice into channels that cannot be
       joined, because the macros block M1 to M4 and the slice's only other
       layer, M5, is vertical.
     - high
     - The slice keeps a macro-free band of at least 25 um along its pin
       edge for all east-west wiring, with narrower channels between the
       macro columns. The outline, die and clock tree follow from it.
     - Run: slice floorplan check (macro-free band, channel widths); the
       slice routes with no violation at 60.5% utilization (run r07), and
       the 66% target stays open in the pending list

2 Checked and Sound
===================

The same cases found these parts of the plan sound: update ordering on the
single-port SRAMs, the two-transfer validity write, the seven-cycle context
loop, the clock insertion budget (580 of 646 ps), the 15 ps tap match by
symmetry, the 405 and 450 ps port budgets for paths under 185 um, the lockup
latch margin on scan hops between slices, and the IR split for a slice power
density near 1.8 W/mm2.
