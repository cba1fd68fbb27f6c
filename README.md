# Goshen-MTT

Goshen-MTT is the host memory translation unit of an 800 Gb/s RDMA SmartNIC,
built in ASAP7 at 1.11 GHz. Eight DMA engines send requests (region key, byte
offset, length, tag) on the west edge; a request crossbar steers each by a hash
of its key to one of eight identical slice partitions, which look the request
up in their region, level-1, run and validity tables and cut it into host
bursts of at most 512 bytes; a burst crossbar returns the bursts to the engines
on the east edge. The context engine fills the tables through one update port,
and configuration and status are on 32-bit APB.

![Placed top level: eight slices around the spine](doc/pictures/goshen_mtt.png)

The design has two levels: the slice `mtt_slice` (nine SRAMs), hardened once
and placed eight times with the south row mirrored, and the top `goshen_mtt`.
The specification is [doc/spec.rst](doc/spec.rst), the port behaviour
[doc/interface.rst](doc/interface.rst) and the plan review
[doc/design_review.rst](doc/design_review.rst).

## State

**Not signed off.** Both levels are built at full size from a clean
checkout through placement and clock-tree synthesis, and the landing checks
pass. Routing, GDS, flat timing on extracted parasitics and the sign-off
runs of both levels are open. The table names the commit of each figure;
figures at the clock tree stage rest on placement estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 27 ps uncertainty | 900 ps | slice +46 ps placed (c2e7ecb), top +2.6 ps placed (0aaa9e4), ideal clocks; flat across both levels at the clock tree stage -0.9 ps on one scan hop (e63919f) | placement, flat timing |
| Hold, FF, flat across both levels | 0 ps | +0.3 ps (e63919f) | flat timing |
| Sustained rate, lowest burst port | 1,000 bursts per 1,000 cycles | 1,000 (0aaa9e4) | bench `workload` |
| Latency, request to first burst | at most 14 cycles | 12 (0aaa9e4) | bench `latency` |
| Uniform traffic, lowest port | no bound | 436 bursts per 1,000 cycles (0aaa9e4) | bench `uniform` |
| Clock insertion, clock pin to any flop, SS | at most 646 ps | 491.7 ps (e63919f) | clock figures |
| Skew flat / within a slice, SS | 120 / 60 ps | 50.2 / 15.4 ps (e63919f) | clock figures |
| Slice tap arrivals, SS and FF | within 15 ps | 0.9 ps at 236 ps, 0.8 ps at 167 ps (e63919f) | tap report |
| Hold buffers | under 7% of cell area | slice 2.8%, top 2.6% (e63919f) | cell shares |
| SLVT share | at most 28% of cells | slice 6.4%, top 6.8% (e63919f) | cell shares |
| Slice utilization at the floorplan | 66% | 66.6% (c2e7ecb) | floorplan check |
| Channels between slices | at most 10 um | 9.9 um (0aaa9e4) | floorplan check |
| Static IR drop | 0.5% slice, 2.0% top | estimates only: slice 0.47%, top 1.35% (0aaa9e4) | placement |
| Slice cells (planned 39,000) | at most 117,000 synthesized | 18,367 synthesized, 21,326 placed (c2e7ecb) | synthesis |
| Top cells (planned 28,000) | at most 84,000 synthesized | 44,538 synthesized, 56,997 placed (0aaa9e4) | synthesis |
| Mutants caught | 85% of 30, 70% of 20 in control | both levels pass (9371caa) | sign-off mutants |
| RTL coverage, lines and branches | 90% | 100% (fe669ff) | sign-off coverage |

Open items stand in [signoff/pending](signoff/pending). Run records are in
[runs/](runs/).

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
uses. It runs the sign-off command's lock, design, bench, mutant and coverage
checks at both levels, a four-state reset check, the flow at full size
through the clock trees of both levels, the early sign-off runs on the placed
layouts, and the project's own checks (floorplan, tap arrivals, flat timing
across both levels, clock figures, cell shares, scan shift and equivalence of
the last netlists with the RTL), each with a failing case. It closes with a
count of passed and failed steps.

`make place cts-slice cts-top` builds both levels from the RTL through their
clock trees under `build/` (make it a link to a folder outside the checkout).
Stages are redone when the content of their inputs changes. The integration
notes are in [doc/integration.rst](doc/integration.rst).

The project needs the installed sign-off command `signoff`, which is its
sign-off, and the tools listed with their versions and steps in
[tools/README.rst](tools/README.rst).
