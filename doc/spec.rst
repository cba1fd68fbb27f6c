.. ===========================================================================
.. spec.rst : Goshen-MTT specification
.. ===========================================================================

==========================
Goshen-MTT Specification
==========================

1 Design
========

Goshen-MTT is the host memory translation unit of an 800 Gb/s RDMA
SmartNIC. Eight DMA engines send requests (region key, byte offset, length,
tag) on the west edge. A request crossbar steers each request by a hash of
its key to one of eight identical slices. A slice looks the request up in its
region, level-1 index, run and validity tables, cuts it into host bursts of at
most 512 bytes, and returns the bursts through a burst crossbar to the
receive side of the requesting engine on the east edge. The context engine
fills every table through one update port on the south edge. Configuration
and status are on 32-bit APB.

The block is built in ASAP7 at 1.11 GHz (900 ps) and signed off at SS,
0.63 V, 100 C with 5% OCV, with hold also at FF. The design holds about
340,000 cells and 72 SRAMs.

Engine e sends on request port e and receives the bursts of its own requests
on burst port e. Bursts of one request leave in order. Bursts of different
requests, and of one engine's requests to different slices, may interleave
at a burst port in any order.

2 Levels and Size
=================

The design has two levels. The slice ``mtt_slice`` is hardened once and
placed eight times (``u_slice0`` to ``u_slice7``), the south row mirrored.
The top ``goshen_mtt`` holds the crossbars, the update distribution, the APB
block and the reset logic.

The sizing parameter ``CONTEXTS`` (contexts per slice) stands in the package
``mtt_pkg``. It is accepted from 6 to 32 and set to 32, the value nearest to
the planned slice size (section 16). A slice sustains min(1, CONTEXTS/7)
bursts a cycle, which meets the required min(1, CONTEXTS/10).

3 Ports
=======

3.1 Top ports
-------------

Every output comes straight from a flop and every input goes straight to a
flop, with three exceptions: a burst port's ``bst_ready`` also selects within
that port's two-entry output skid buffer, and ``req_valid`` and ``upd_valid``
also pass a gate into their port's occupancy and ready flops (the push of the
request skid buffer and of the update input register). The following table gives the top
ports. Engine e uses bits [128e+127:128e] of ``req_data`` and bits
[112e+111:112e] of ``bst_data``.

============================================= ======= ==================================
Ports                                         Edge    Use
============================================= ======= ==================================
``req_valid[7:0]``, ``req_ready[7:0]``,       west    request from engine e, valid/ready
``req_data[1023:0]``
``bst_valid[7:0]``, ``bst_ready[7:0]``,       east    burst to engine e, valid/ready
``bst_data[895:0]``
``upd_valid``, ``upd_ready``,                 south   table update, valid/ready
``upd_data[159:0]``
``pclk``, ``presetn``, ``psel``, ``penable``, south   APB slave, 12-bit address
``pwrite``, ``paddr[11:0]``,
``pwdata[31:0]``, ``prdata[31:0]``,
``pready``, ``pslverr``
``clk``, ``rst_n``                            south   core clock, asynchronous reset
``scan_en``, ``scan_in[8:0]``,                south   scan shift
``scan_out[8:0]``
============================================= ======= ==================================

A transfer takes place on a rising ``clk`` edge at which valid and ready are
both high. A valid that is high stays high, with its data unchanged, until the
transfer. Ready may rise and fall freely.

3.2 Slice ports
---------------

The slice has one clock and only registered ports. The following table gives
them.

===================================================== =========================================
Ports                                                 Use
===================================================== =========================================
``clk``, ``rst_n``                                    ``rst_n`` is synchronous, active low
``req_valid``, ``req_ready``, ``req_data[127:0]``,    request, valid/ready; ``req_src`` is the
``req_src[2:0]``                                      sending engine
``bst_valid``, ``bst_ready``, ``bst_data[111:0]``,    burst; ``bst_dst`` is the engine that
``bst_dst[2:0]``                                      receives it; ``bst_ready`` is a credit
``upd_valid``, ``upd_ready``, ``upd_data[156:0]``     update bits [159:3], valid/ready
``tables_ready``                                      high once the tables are cleared after
                                                      reset
``evt_request``, ``evt_burst``, ``evt_error``,        one-cycle event pulses, section 9.2
``evt_parity``, ``evt_update``, ``evt_refused``
``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``      eight scan chains
===================================================== =========================================

On ``req`` and ``upd`` the slice raises ready only in a cycle in which it can
take a transfer. ``bst_valid`` is a send: each cycle in which it is high
passes one burst to the lane. Each cycle in which ``bst_ready`` is high
returns one credit. After reset the slice holds ``BST_CREDITS`` credits
(``mtt_pkg``, equal to the depth of its burst landing FIFO) and sends only
while it holds one.

4 Transfer Formats
==================

4.1 Request (128 bits)
----------------------

The following table gives the request fields.

========== ========= ===================================================
Bits       Field     Meaning
========== ========= ===================================================
[31:0]     key       region key; [7:0] is the region index, [31:8] its tag
[63:32]    offset    byte offset in the region
[79:64]    length    bytes, 1 to 65,535
[91:80]    tag       returned in every burst of the request
[92]       write     0 read, 1 write (selects the permission checked)
[127:93]   reserved  must be zero
========== ========= ===================================================

A request with a reserved bit set or a length of 0 ends with one burst of
status FORMAT and no lookup.

The slice of a request is the exclusive OR of the eight 3-bit groups of
``key[23:0]``: ``key[2:0] ^ key[5:3] ^ ... ^ key[23:21]``.

4.2 Burst (112 bits)
--------------------

The following table gives the burst fields.

========== ========= ===================================================
Bits       Field     Meaning
========== ========= ===================================================
[47:0]     address   host byte address; 0 in an error burst
[57:48]    length    bytes, 1 to 512; 0 in an error burst
[69:58]    tag       the request's tag
[73:70]    status    section 6.6
[74]       last      the last burst of the request
[75]       write     the request's write bit
[78:76]    slice     the slice that made the burst
[94:79]    position  bytes of the request before this burst
[111:95]   reserved  zero
========== ========= ===================================================

An error burst always has last set, and its position is the number of bytes
already sent in good bursts.

4.3 Update (160 bits)
---------------------

The following table gives the update fields.

========== ========= ===================================================
Bits       Field     Meaning
========== ========= ===================================================
[2:0]      slice     the slice whose table is written
[5:3]      table     0 region, 1 level-1, 2 run, 3 validity low half,
                     4 validity high half, 5 to 7 refused
[15:6]     index     entry index, section 5
[16]       invert    store the word with its parity bit inverted
[31:17]    reserved  must be zero
[159:32]   data      the word without its parity bit, section 5
========== ========= ===================================================

The update unit of the slice refuses an update whose table code is 5 to 7,
whose reserved bits are not zero, whose index is beyond the table, whose data
has a bit set in a reserved field, in the parity position or above the word,
whose level-1 count is above 4, whose run has start plus length above
2,097,152, or whose validity high half has no staged low half of the same
index. A refused update writes nothing and is counted.

5 Tables
========

5.1 Storage and parity
----------------------

Every table word is stored with even parity: the exclusive OR of every bit of
the stored word, parity bit included, is 0. The update unit computes the
parity bit, and inverts it when the update's invert bit is set. A word of
zeros has good parity and describes nothing, so the cleared tables after
reset are invalid everywhere.

The following table gives the tables of one slice.

============ ================ ========== ============ ================ ===========
Table        Macros           Entries    Index bits   Parity bit       Read in
============ ================ ========== ============ ================ ===========
region       1 x 256x128      256        8            [127]            R
level-1      2 x 256x64       512        9            [63]             L
run          4 x 256x128      1,024      10           [127]            U
validity     2 x 64x256       128 rows   7            [255]            V
============ ================ ========== ============ ================ ===========

5.2 Region descriptor
---------------------

The region table is indexed by ``key[7:0]``.

========== ============ ================================================
Bits       Field        Meaning
========== ============ ================================================
[0]        valid        the entry describes a region
[24:1]     tag          must equal ``key[31:8]``
[33:25]    chunk base   level-1 entry of the region's first 2 MB chunk
[65:34]    size         region size in bytes
[66]       read         reads permitted
[67]       write        writes permitted
[126:68]   reserved     zero
[127]      parity
========== ============ ================================================

5.3 Level-1 entry
-----------------

The level-1 entry of an offset is chunk = (chunk base + ``offset[31:21]``)
mod 512. Bank ``chunk[0]`` holds it at row ``chunk[8:1]``.

========== ============ ================================================
Bits       Field        Meaning
========== ============ ================================================
[9:0]      first run    index of the chunk's first run
[12:10]    count        runs in the chunk, 0 to 4
[62:13]    reserved     zero
[63]       parity
========== ============ ================================================

5.4 Run
-------

Run r is held in bank r mod 4 at row r div 4. A lookup reads runs
first run + k for k = 0 to 3 (mod 1,024), one from each bank, in one cycle.

========== ============ ================================================
Bits       Field        Meaning
========== ============ ================================================
[47:0]     base         host byte address of the run's first byte
[68:48]    start        offset of the run in its chunk
[90:69]    length       bytes; 0 is an empty run
[91]       all valid    every page of the run is valid; no bitmap
[98:92]    bitmap row   first validity row of the run's bitmap
[126:99]   reserved     zero
[127]      parity
========== ============ ================================================

A run lies inside its chunk: start plus length is at most 2,097,152.

5.5 Validity rows
-----------------

A validity row holds 255 page bits in [254:0] (1 is a valid page) and its
parity in [255]. Row r is bank r[6] at address r[5:0]. A run that is not all
valid uses one bit for each 4 KB host page that it touches, from bit 0 of its
bitmap row on, continuing into the following rows. Page p of a run is the
host page ``(base[11:0] + offset into the run) >> 12``, 0 to 512. Its bit is
column p mod 255 of row (bitmap row + p div 255) mod 128.

A row is written by two updates: table code 3 carries row bits [127:0] and
is held in a staging register; table code 4 carries row bits [254:128] in
data [126:0] and writes the whole row if the staged half has the same index.
The staged half is then used up. A second low half replaces the first. A
refused high half leaves the staged half in place, and a refused low half
neither stages nor clears it. The invert bit of the high half applies to the
row's parity, and that of the low half is ignored.

6 Lookup
========

6.1 Contexts and passes
-----------------------

A context holds one request in flight: key, current offset, bytes remaining,
position, tag, write bit and source engine. A pass of a context through the
seven-stage pipeline makes exactly one burst and writes the context back
with its next offset. The issue stage starts one operation a cycle, a new
request, a context that has written back, or an update, so every pass of a
request looks its tables up afresh.

Before a lookup pass is issued, one entry of the slice's burst output queue
is reserved for it, so no pass finds the output full and no pass is refused.
Issue takes contexts in round-robin order, so every accepted request makes
progress.

6.2 Pipeline
------------

The following table gives the stages.

======= ==============================================================
Stage   Work in the cycle
======= ==============================================================
I       issue arbitration, context read, region table address
R       region word, parity, tag, access and bounds check, level-1 address
L       level-1 word, parity, the four run addresses
U       four run words, parity of the runs below the count, offset compare
        and select of the matching run
A       host address, page and validity row address
V       validity row, parity, page bit, burst length
S       next offset, burst output, context writeback
======= ==============================================================

6.3 Checks in a pass
--------------------

A pass checks, in this order, and the first that fails ends the request with
one error burst of that status:

1. region word parity (PARITY);
2. region valid and tag equal to ``key[31:8]`` (REGION_MISS);
3. the permission of the request's write bit (ACCESS);
4. offset plus bytes remaining at most the region size, in 33 bits (BOUNDS);
5. level-1 word parity (PARITY);
6. parity of each run below the chunk's count (PARITY);
7. a run below the count, of non-zero length, with start at most the
   chunk offset ``offset[20:0]`` and start plus length above it; the lowest
   such run is taken (UNMAPPED);
8. if that run is not all valid, the validity row parity (PARITY);
9. the page bit (INVALID_PAGE).

6.4 Host address and burst length
---------------------------------

The host address is base + (``offset[20:0]`` - start), in 48 bits. The burst
length is the least of the bytes remaining, the bytes to the run's end, the
bytes to the next 4 KB boundary of the host address, and 512.

After a good burst the offset and position advance and the bytes remaining
fall by the burst length. The burst with no bytes remaining after it has last
set and frees the context.

6.5 Updates in the pipeline
---------------------------

An update takes an issue slot and writes its table in the cycle in which a
lookup would address that table: region at I, level-1 at R, run at L,
validity at A. A pass issued before the update sees none of it, and one
issued after it sees all of it. An update therefore takes effect from the
next pass of a request already in flight.

6.6 Status codes
----------------

The following table gives the burst status codes.

====== =============== ==============================================
Code   Name            Cause
====== =============== ==============================================
0      OK              good burst
1      FORMAT          reserved request bit set, or length 0
2      REGION_MISS     region invalid or tag mismatch
3      ACCESS          permission refused
4      BOUNDS          offset plus length beyond the region size
5      UNMAPPED        no run of the chunk holds the offset
6      INVALID_PAGE    the host page is marked invalid
7      PARITY          parity error in a word that the pass used
====== =============== ==============================================

7 Crossbars
===========

7.1 Request crossbar
--------------------

Each request port has a two-entry input skid buffer in the west port strip.
At the west end of the spine one arbiter for each slice picks round-robin
among the engines whose head request hashes to it, loads that slice's lane
launch register and spends one credit. The lane carries the request to a
landing FIFO of ``REQ_FIFO_DEPTH`` entries beside the slice, which returns a
credit for each request that the slice takes.

7.2 Burst crossbar
------------------

Each slice sends bursts on its own lane to a landing FIFO of
``BST_CREDITS`` entries at the east end. One arbiter for each engine picks
round-robin among the landing FIFOs whose head burst is for it, and loads
that engine's two-entry output skid buffer. Each pop returns one credit to
the slice.

An arbiter sees only the head of each landing FIFO. An engine that holds
``bst_ready`` low therefore also delays bursts for other engines that queue
behind its burst in a shared lane. Every burst is still delivered once that
engine accepts again, and no engine's ready may depend on another engine's
progress.

7.3 Update distribution
-----------------------

The update port's input register sits at the spine centre. The slice field
selects the lane to that slice. An update is accepted at the port only when
that slice's lane can take it. The port takes at most one update every second
cycle. A slice takes at most one update every second cycle, so lookups keep
at least half of its issue slots.

8 Ordering and Completion
=========================

Requests of one engine to one slice are taken in order. Between an update and
a request or burst at the ports the order is free until the update is counted
in its slice's ``UPD_DONE`` register. ``UPD_DONE`` counts the slice's updates
in the order in which the update port took them, so a count of N means the
first N. That count advances only once the table is written (or the update
refused) and every burst of a pass issued before the update has left the
burst ports. Once ``UPD_DONE`` has counted an update, every request accepted
later sees it.

The slice reports an update once its table is written and every burst of a
pass issued before it has left the slice (section 9.2). ``UPD_DONE`` counts
the update two ``clk`` cycles after the last burst of the slice that was in
flight at the report has left the burst ports, or three cycles after the
report if none was. Those bursts can include one of a later pass, sent in
the cycle after the last burst of the earlier passes. An update reported
while an earlier update of the same slice is still uncounted is taken up
when that one is counted, with the bursts then in flight. In either case a
later burst that waits at a stalled burst port holds the count until it
leaves.

9 Registers
===========

9.1 Register map
----------------

Registers are 32 bits wide. An access to an address that the table does not
list, a write to a read-only register or a read of a write-only register ends
with ``PSLVERR``. Core registers are reached through a handshake into the
core domain.

========================= ============ ====== ======= ================================================
Address                   Name         Access Domain  Contents
========================= ============ ====== ======= ================================================
0x000                     ID           RO     pclk    0x4D54_5401
0x004                     STATUS       RO     pclk    [0] core in reset, [1] ports open,
                                                      [13:8] CONTEXTS
0x008                     SCRATCH      RW     pclk    free for software
0x00C                     CLEAR        WO     core    writing 1 to bit 0 clears every counter
0x100 + 0x20 s            REQ_COUNT    RO     core    requests that slice s accepted
0x104 + 0x20 s            BURST_COUNT  RO     core    good bursts that slice s made
0x108 + 0x20 s            ERROR_COUNT  RO     core    error bursts that slice s made
0x10C + 0x20 s            PARITY_COUNT RO     core    parity errors found in slice s
0x110 + 0x20 s            UPD_DONE     RO     core    updates of slice s completed, section 8
0x114 + 0x20 s            UPD_REFUSED  RO     core    updates that slice s refused
========================= ============ ====== ======= ================================================

Counters are 32 bits and wrap. A counter read returns a value that it held
between the access phase and the end of the transfer. Events in the cycle of
a clear are lost.

9.2 Events
----------

Each slice pulses ``evt_request`` for each request that it takes,
``evt_burst`` for each good burst, ``evt_error`` for each error burst,
``evt_parity`` for each pass that ends with PARITY, ``evt_update`` for each
update that writes its table or is refused, and ``evt_refused`` for each
refused update. A validity low half counts in ``evt_update`` when it is
staged. ``evt_update`` pulses only once every burst of the passes issued
before the update has left the slice, so that the top needs to follow those
bursts only from the slice's burst port on. ``evt_refused`` pulses when the
refusal is decided. A FORMAT pass reads no table and checks no parity.

10 Clocks and Resets
====================

The core clock ``clk`` runs at 1.11 GHz and ``pclk`` at 100 MHz,
asynchronous to it. ``pclk`` may stop while no APB transfer is in progress.
Scan shift uses ``clk`` at 100 MHz with ``scan_en`` high.

``rst_n`` and ``presetn`` are asynchronous, active low. Each is synchronised
in its own domain and into the other.

10.1 Core reset alone
---------------------

While the core reset is asserted, and from the edge at which it asserts,
``req_ready``, ``upd_ready`` and ``bst_valid`` are low. Every context,
queue, FIFO, staging register and counter is cleared, and requests and bursts
in flight are lost. After release each slice writes zero words with good
parity to every row of its tables, then raises ``tables_ready``. The top opens
the request and update ports once every slice is ready. The tables are
therefore always cleared by a core reset.

An APB access to a core register while the core reset is asserted, or one
that is still waiting, with ``pready`` low, when it asserts, ends with
``PSLVERR``. After reset the core side acts only on a new access, so no
access is replayed, however short the reset. A waiting CLEAR that the reset
cuts off is therefore never carried out after the reset, and the counters
stay as the reset left them. ID, STATUS and SCRATCH answer as usual.

The APB side sees the core reset through a synchroniser, counted in ``pclk``
edges. STATUS bit 0 reads 1, and an access to a core register ends with
``PSLVERR`` at once, from the second edge after ``rst_n`` falls until the
third edge after it rises. STATUS bit 1 reads 1 from the second edge after
the ports open until the second edge after ``rst_n`` falls, and never
together with bit 0. A synchroniser stage that resolves late can add one
edge to any of these.

10.2 APB reset alone
--------------------

A ``presetn`` pulse of any length is an APB reset. From the first ``pclk``
edge after ``presetn`` falls until it rises, ``pready``, ``pslverr`` and
``prdata`` are low and SCRATCH is cleared. An access to the core that is
waiting is dropped by the core side and never answered. Traffic, tables,
counters and STATUS are not affected, and STATUS reads as before from the
first access after the reset.

A core access passes the handshake at fixed ``pclk`` edges. Counting the
first edge at which ``psel`` is sampled high as edge 1, the request to the
core rises at edge 4, and the core side carries a CLEAR out within six
``clk`` cycles of that edge, so before edge 5. A CLEAR that is waiting when
``presetn`` asserts therefore stands if the reset asserts at or after
edge 5, and is not carried out if it asserts before edge 4. Between the two
either can happen. In every case the access is dropped, so software that
resets the APB side during a CLEAR reads the counters again.

The APB side's reset ends at the second ``pclk`` edge after ``presetn``
rises, so its input registers first take ``psel`` and ``penable`` at the
third edge after the rise. An access whose edge 1 is the first edge after
the rise is therefore seen one edge late, and each of its edges is one later
than given here and in the Goshen-MTT Port Behaviour, section 2. It ends at
edge 5, or at edge 9 for a core register, and its request to the core rises
at edge 5. A synchroniser stage that resolves late can add one more edge,
also to an access whose edge 1 is the second edge after the rise.

11 Latency
==========

Latency is counted from the ``clk`` edge at which a request is taken at a
request port to the edge after which its first burst is valid at the burst
port, without contention. The following table gives the registers on the
path.

====== ===============================================================
Edge   Register
====== ===============================================================
0      request input skid buffer, west port strip
1      lane launch register after the key hash and the slice's arbiter
2      request landing FIFO beside the slice
3      slice input register
4-10   stages I to S, ending in the slice burst output
11     burst landing FIFO at the east end of the spine
12     burst output skid buffer, east port strip
====== ===============================================================

The latency is 12 cycles, against a limit of 14.

12 Floorplan
============

12.1 Slice
----------

The slice's memories stand in four columns on the edge away from the pins,
and a macro-free band of at least 25 um runs along the pin edge. The
memories block M1 to M4 and the slice routes only up to M5, which runs
north to south, so every east-west wire crosses in that band. The west
column holds the region bank and both level-1 banks, mirrored so that their
pins face east. The two middle columns hold the run banks, two to a column,
with their pins facing each other across the compare and select channel.
The east column holds the two validity banks, pins facing west, and leaves
logic room below them. Request pins lie on the west half of the pin edge,
burst pins on the east half, and the clock pin at its centre.

The outline is derived from the synthesized netlist. The following table
gives the derivation for 32 contexts.

================================== ================================
Item                               Value
================================== ================================
Memories                           11,539 um2
Cells, with scan flops             3,768 um2
Utilization at the floorplan       60.5% (target 66%)
Core area                          25,530 um2
Core height                        169 um of column (two 0.48 um
                                   gaps between stacked memories)
                                   + 25 um of band, rounded up to
                                   194.4 um
Core width                         131.3 um
================================== ================================

At 66% the channels' wires to the memories left the detailed route with
some 6,000 violations, and at 64% with 50 to 700. The slice is therefore
built at 60.5%, which routes clean, and the 66% target stays open. Stacked
memories stand 0.48 um apart, since abutting, one memory's top supply
stripe comes within 0.048 um of the next one's on M4. The placer keeps cells
out of a box of 6 x 4 um in the pin band below each column's west corner,
where wires into the channels turn and the routes were most crowded.

12.2 Top
--------

The top places the slices in two rows of four around a horizontal spine,
the north row in R0 with its pins on the south edge, the south row mirrored
about the x axis so that its pins face north. Channels between slices are
plain and 9.9 um wide. Port strips 15 um wide run along the west edge for
the request registers and along the east edge for the burst registers. The
spine holds all other top logic, the lanes and the clock tree.

The spine height is set by its busiest cut, just east of the west column.
The following table gives the wires that cross it.

=================================================== ========
Wires                                               Count
=================================================== ========
request lanes of the six slices further east        792
burst and update lanes of the two west slices       548
ready, credit and event wires of all eight slices   80
total                                               1,420
=================================================== ========

The lanes may take 20% of the M2 tracks and half of the M4 and M6 tracks,
23.8 wires a micron, so the spine is 60.48 um high (28 rows of 2.16 um).
The die is then the strips, four slices and three channels wide, and two
slices and the spine high.

13 Clocks
=========

The clock enters at the south edge pin at the die centre and climbs the
middle channel to the spine centre. A scripted H-tree in the spine reaches
the eight slice clock pins with equal wire and buffer stages, five buffers
and 452 um of wire on every path. The top's own registers hang on local
trees fed from the tree's branch points and padded to the mean arrival of
the slice registers. The following table gives the clock budget.

======================== ========== =============================
Item                     Limit      Design
======================== ========== =============================
Insertion delay          646 ps     taps about 233 ps at SS, and
                                    about 280 ps inside a slice
Skew, flat               120 ps     the local trees balanced to the
                                    slices' mean
Skew within a slice      60 ps      the slice tree bounded to 30 ps
Tap arrivals, SS and FF  15 ps      equal branches, 2.6 ps measured
======================== ========== =============================

The port budgets count from the mean clock arrival at the port registers,
and the neighbouring blocks must clock their port registers at that
arrival. The integration notes give its value at SS and FF.

13.1 H-tree
-----------

The H-tree is built by the top's clock script (flow/goshen_mtt/clock.tcl)
after placement, and the clock tree builder then adds only the local trees
below it. Every buffer is placed by the script at its point and held
there, and the tree's nets take a rule of double width and spacing on M6
and M7. The following table gives the levels from the clock pin to a
slice clock pin.

======== ========================== ============== ========= =================================
Level    Buffers                    Cell           Layer     Wire
======== ========================== ============== ========= =================================
trunk    htree_root, htree_repeater BUFx16f, LVT   M7        up the middle channel to the
                                                             spine centre, halved by the
                                                             repeater
1        htree_centre_west, _east   BUFx16f, LVT   M6        east and west to the points
                                                             between columns 0 and 1, and 2
                                                             and 3
2        htree_branch0/1_west/east  BUFx16f, LVT   M6        to the four column centres
tap      htree_tap_NAME, one a      BUFx12f, LVT   M7        north or south to the slice
         slice                                               clock pin, which is at the centre
                                                             of the slice's pin edge
======== ========================== ============== ========= =================================

Each path from the clock pin to a slice clock pin passes the same five
buffers and the same length of wire, and the taps of a mirrored slice are
placed as those of its north twin. The pair at a branch point stands in
the rows just below and above it, which mirror each other. Four feed
buffers (htree_feed0 to 3, BUFx12f) leave the second level for the local
trees of the top's own registers, whose roots (clock_root0 to 3) are
balanced after routing by delay chains to the slices' mean register
arrival.

13.2 Port Budgets
-----------------

Every slice port group splits the 900 ps cycle, less the 27 ps setup
uncertainty, between the top and the slice. Both sides count from the
mean clock arrival of the slice registers, midway between early and late
(458.7 ps at SS and 295.2 ps at FF in the routed layout of commit
d75b550), to which the top's own registers are balanced. The top's share is the delay outside the
slice pin that the slice's sign-off applies as input or output delay, and
the slice keeps the rest.

The top's side is set by the lanes. The slice columns are centred at x =
81, 223, 365 and 508 um. Requests and burst credits leave the west end of
the spine (x of about 15 um) and bursts and request credits end at its
east end (x of about 574 um), so the longest lane runs about 493 um along
the spine, from a west slice to the east end or from an east slice to the
west end. Updates run to or from the spine centre, at most about 215 um;
the reset and the event counters are placed where the placer found room. A request reaches its slice from the landing FIFO beside it,
through the FIFO's read index and five-entry read mux, over at most the
132 um of the slice's pin edge.

On the routed top, timed flat at SS, the burst lanes' top side grows from
177 ps on the east column (a lane of about 66 um) to 615 ps on the west
column: about 1.0 ps a micron along the spine, on a fixed 110 ps. The
longest lane then needs about 600 ps, and the outputs' share of 650 ps
leaves 50 ps for placement. An input's top side is at most as long (the
FIFO head logic at a request pin, or a credit lane), so the inputs' share
is 600 ps. The slice keeps 223 ps for an output (the clock offset of its
register above the mean, clock to output and the wire to its pin) and
273 ps for an input (the wire from its pin, hold buffers, logic to its
register and setup).

At FF each budget's least delay is 0 ps: the top's registers are
balanced to the mean at FF as well (304.7 ps against the slices' 317.4 ps,
late arrivals), so a path is only as short as a clock to output and a
wire. The scan ports keep 200 ps for the top's side of scan_out and 3 ns
at each chain end in the shift mode.

The following table gives each group's measured worst top side on the
routed layout, over the eight copies, against its share (flat timing of
the build of commit d75b550, make slice-positions; top
side = 873 ps less the slack and the slice side). The shares are those of
signoff/mtt_slice.toml.

============== ===== ============ ============= ======= ========== =========== ===========
Group          Way   Top end      Longest lane  Top     Top share  Slice       Slice side,
                                                side,              share       worst copy
                                                worst
============== ===== ============ ============= ======= ========== =========== ===========
requests       in    landing FIFO pin edge      595 ps  600 ps     273 ps      240 ps
updates        in    update lane  215 um        331 ps  600 ps     273 ps      231 ps
bursts         in    credit flop  493 um        520 ps  600 ps     273 ps      213 ps
rst_n          in    reset sync   not planned   327 ps  600 ps     273 ps      174 ps
requests       out   credit count 493 um        526 ps  650 ps     223 ps      201 ps
updates        out   update lane  215 um        186 ps  650 ps     223 ps      194 ps
bursts         out   landing FIFO 493 um        608 ps  650 ps     223 ps      218 ps
events, ready  out   counters     not planned   545 ps  650 ps     223 ps      197 ps
============== ===== ============ ============= ======= ========== =========== ===========

At FF the least hold slack at any slice pin of any copy is +34.5 ps, on
the update data into u_slice0 from its lane at the spine centre.

14 Power
========

The top has a mesh on M8 and M9, fed from an area array of bumps grown
outward from the die centre, 36 um apart with 18 um pads, VDD and VSS
alternating like a chessboard. It joins each slice at the slice's M5 straps
through via stacks. A slice has M1 and M2 rails and M5 straps every
4.32 um, with vias to the memories' M4 supply pins. Static IR drop is
2.5% per rail in all, shared as 2.0% for the top and 0.5% for a slice,
because the drops of the two levels add.

The memories are taken to draw 3 mW for each 256x128 and 64x256 macro and
2 mW for each 256x64, read every cycle. The kit's Liberty already gives
each macro 2.99 mW through its clock pin (1.345 pJ a transition, two
transitions a cycle at 1.11 GHz), so the sign-off configuration adds
0.02 mW to each 256x128 and 64x256 macro and nothing to the 256x64.

15 Scan
=======

A slice has eight chains, each ending in a lockup latch, so a hop between
slices has half a period of hold margin. Top chain k (k = 0 to 7) passes
the top's own segment and then chain k of each slice in the order u_slice0
to u_slice3 and u_slice7 to u_slice4. Chain 8 holds the ``pclk`` registers
alone. Flops are swapped for scan flops after the floorplan and stitched by
location after placement. Reset synchronisers and the port flops with an
asynchronous clear stay out of the chains. Clock gates take ``scan_en`` as
their test enable, and ``scan_en`` has its own buffer tree.

16 Sizes
========

16.1 Cells
----------

The first synthesis gave about 290 cells a context against the 830 of the
plan, so ``CONTEXTS`` is set to 32, the top of its range. A slice then
synthesizes to 18,367 cells and the top to about 44,500, about 190,000 in
all with the eight slices, against the planned 340,000. No logic is added
to reach a size.

16.2 FIFO depths
----------------

A request credit is away for five cycles: the arbiter spends it and loads
the launch register at edge L, the lane writes the landing FIFO at L+1,
the slice takes the request and the credit flop is set at L+2, the credit
crosses the spine at L+3 and is counted at L+4, and the next launch that
can spend it is at L+5. One launch a cycle therefore needs
``REQ_FIFO_DEPTH`` = 5.

A burst credit is away for four cycles: the slice sends at edge B, the
landing FIFO is written at B+1, the engine's arbiter pops it and sets the
credit flop at B+2, the slice registers it at B+3 and sends with it at
B+4. ``BST_CREDITS`` = 6 leaves two spare for arbiters that alternate
between slices.

17 RTL Freeze
=============

The RTL is frozen at commit f27f94a, whose change (four copies of the
table-clear register for the run banks' write data) was called for by the
routed slice's timing. A later change to the RTL needs a reason from a
report, a review or a failing test, given in its commit.

The following changes have been made since, each with its reason in its
commit.

* Either reset sets the core-domain synchroniser of the register
  handshake's request, so that a request that the APB side still holds
  after a short reset of either domain is seen high and not started again
  (section 10.1).
* ``UPD_DONE`` follows the bursts of its slice to each engine on their own
  (section 8).
* The APB transfer control and STATUS read the core reset through a
  synchroniser, and the request to the core is high only while an access
  waits for it (section 10.1). The error bit of a core answer is the one
  flop that reads the reset at once. The ``pclk`` copy of ``tables_ready``
  is cleared by neither reset, so STATUS reads the same across an APB
  reset (section 10.2).
