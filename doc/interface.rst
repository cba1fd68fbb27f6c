.. ===========================================================================
.. interface.rst : behaviour at the ports and registers
.. ===========================================================================

==========================
Goshen-MTT Port Behaviour
==========================

1 Normal Operation
==================

Goshen-MTT takes requests on eight request ports and returns, for each
request, one or more bursts on the burst port of the same engine. The field
layouts, table words and checks are those of the Goshen-MTT Specification,
sections 4 to 6. This document states what an engine, the context engine and
software see at the ports and registers, so that the design can be verified
from it.

A request is taken on a ``clk`` edge at which ``req_valid[e]`` and
``req_ready[e]`` are high. It produces a sequence of bursts on burst port e.
The sequence is either a run of good bursts (status OK) whose lengths add up
to the request length, the last with ``last`` set, or a run of good bursts
followed by one error burst (length 0, ``last`` set). Each burst carries the
request's tag and write bit, and its position is the number of bytes of the
request sent before it.

Without contention the first burst is valid at the burst port 12 cycles
after the request is taken. With engine e's requests all steered to slice e,
every ``bst_ready`` high and enough requests in flight, each burst port
delivers one burst a cycle.

2 Ports
=======

The following table gives the handshake rules of each port group.

=============== ============================================================
Port group      Rule
=============== ============================================================
request         valid/ready; ``req_ready[e]`` may fall in any cycle, and
                is low during and just after a core reset
burst           valid/ready; ``bst_valid[e]`` stays high with its data until
                taken; ``bst_ready[e]`` may change in any cycle
update          valid/ready; ``upd_ready`` is low during and just after a core
                reset, while the addressed slice's lane is full, and in the
                cycle after each update that it takes
APB             APB3 with ``pready`` and ``pslverr``. Counting the first
                ``pclk`` edge at which ``psel`` is sampled high as edge 1,
                ID, STATUS and SCRATCH, and every access answered with
                ``PSLVERR`` at once, end at edge 4; a core register access
                ends at edge 8 at the rated clocks. An access that starts
                as the APB reset ends takes longer, as the Goshen-MTT
                Specification, section 10.2, gives
=============== ============================================================

3 Meeting Points
================

Requests can meet on one table entry, one slice, one engine or one counter.
The following table gives the outcome in each case, or states that the order
is free.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Case
     - Outcome
   * - Update against lookup on one entry
     - Within a slice, updates and lookup passes are ordered at the issue
       stage. A pass issued after the update sees all of it and a pass issued
       before sees none of it, so each burst matches the tables either before
       or after the update, and once one burst of a request has seen the new
       word every later burst of it does. At the ports the order is free until
       the update is counted in ``UPD_DONE`` of its slice. A request taken
       after that count has risen sees the update in every burst.
   * - Validity row written in two halves
     - The row changes only when the high half is taken, so a lookup sees
       either the old row or the new one, never a mix.
   * - Two engines to one slice
     - The slice's arbiter at the west end of the spine takes the engines in
       round-robin order. Requests of one engine to one slice are taken by the
       slice in port order. Between engines the order is free.
   * - Two requests of one engine to two slices
     - Their bursts may interleave at the burst port in any order. Bursts of
       one request leave in order of position.
   * - Two slices to one engine
     - The engine's arbiter at the east end takes the landing FIFOs in
       round-robin order. Which slice's burst leaves first is free.
   * - A stalled receive engine
     - While ``bst_ready[e]`` is low, bursts for engine e wait. Bursts for
       other engines that queue behind one of them in a shared lane wait too.
       Every burst is delivered once engine e accepts again. No burst is lost
       or repeated, and ``UPD_DONE`` of a slice with a burst waiting does not
       count an update issued after that burst's pass until the burst is
       taken.
   * - All contexts of a slice busy
     - ``req_ready`` of engines whose requests hash to that slice falls once
       the landing FIFO beside the slice is full. Every request already taken
       makes progress, because each pass has reserved its place in the burst
       output queue.
   * - APB against the counters
     - A counter read returns a value that the counter held between the
       access phase and the end of the transfer. Events in the cycle of a
       ``CLEAR`` write are lost, and later events count from zero.
   * - APB against a core reset
     - An access to a core register while the core reset is asserted, or one
       that is still waiting, with ``pready`` low, when it asserts, ends with
       ``PSLVERR``. It is never carried out after the reset, however short
       the reset. The Goshen-MTT Specification, section 10.1, gives how many
       ``pclk`` edges the APB side takes to see the reset.

4 Resets
========

4.1 Core reset
--------------

From the edge at which ``rst_n`` falls, ``req_ready``, ``upd_ready`` and
``bst_valid`` are low. Requests, bursts and updates in flight are lost. The
counters read 0 once the reset ends. After ``rst_n`` rises each slice clears
its tables, which takes 256 core cycles, and the request and update ports
open 264 ``clk`` cycles after ``rst_n`` rises. STATUS bit 1 then reads 1,
with the lag that the Goshen-MTT Specification, section 10.1, gives.
Every table entry is invalid after a core reset, so a request taken before
the context engine has written its region ends with REGION_MISS.

4.2 APB reset
-------------

A ``presetn`` pulse of any length is an APB reset. From the first ``pclk``
edge after ``presetn`` falls until it rises, ``pready``, ``pslverr`` and
``prdata`` are low and SCRATCH is cleared. Traffic, tables and counters are
not affected. A core register access that was waiting is dropped and never
answered. A waiting CLEAR stands if ``presetn`` falls at or after the fifth
``pclk`` edge of the transfer (the first edge with ``psel`` sampled high is
the first), and is not carried out if it falls before the fourth. The
Goshen-MTT Specification, section 10.2, gives the handshake's edges, and
those of an access that starts as an APB reset ends.

5 Registers
===========

The register map is in the Goshen-MTT Specification, section 9.1. The
following table gives the values after each reset.

============= ================ ================
Register      After core reset After APB reset
============= ================ ================
ID            0x4D54_5401      0x4D54_5401
STATUS        bit 1 low until  unchanged
              the tables are
              cleared
SCRATCH       unchanged        0
counters      0                unchanged
============= ================ ================
