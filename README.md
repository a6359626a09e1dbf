# Beysehir-SESS session cache

The session cache of one firewall packet pipeline. It holds 16,384 IPv4
sessions, each a 112-bit key (5-tuple and zone) with a 16-bit handle, in
eight identical hardened partitions (`sess_part`) under a top (`sess_top`),
and answers one lookup per cycle of a 943 ps core clock at the slow corner of
ASAP7. Entries are placed by a keyed Toeplitz hash in two cuckoo sub-tables
of 256 buckets by four ways, held in 16 `fakeram_256x64` macros in each
partition (128 in the block). The hash seed can be replaced in service: the
partitions then move every entry to its place under the new seed while
lookups keep finding every present session.

![routed top, eight partitions in two rows about the spine](runs/top_05_routed.png)

## Targets and results

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock, SS, 0.63 V, 100 C, partition | 943 ps | setup +55.4 ps, hold +12.0 ps (worst corner and mode) | sign-off of the partition, SIGNOFF PASS ([runs/part_05](runs/part_05.rst)) |
| Core clock, top | 943 ps | setup +95.1 ps, hold +11.2 ps (worst corner and mode) | sign-off of the top, SIGNOFF PASS ([runs/top_05](runs/top_05.rst)) |
| Flat timing of the block, both modes, SS and FF | 0 ps | worst setup +43.3 ps (func, SS), worst hold +9.5 ps (SS); across the boundary +45.8 ps and +24.1 ps; every register clocked | `make flat-timing` ([runs/top_05](runs/top_05.rst)) |
| Lookup latency, no contention | 11 cycles (12 in a rekey) | 9 (10), equal to the model's | bench run `latency` |
| Requests taken per 1,000 cycles offered | 1,000 | 1,000 | bench run `workload` |
| Lookups completed by one partition, single flow | one a cycle (one in two in a rekey) | 9 in 9 idle, 8 in 9 under host inserts, 4 in 9 while the mover runs (open) | bench run `single_flow` |
| Full rekey at 90% fill, one request per cycle | 30,000 cycles | 26,261 to 32,761 over 24 case sets (mean 29,210, 7 over); seeds 67, 74, 82 and 125 never flip (open) | `make rekey-spread` ([runs/rekey_01](runs/rekey_01.rst), [rekey_02](runs/rekey_02.rst)) |
| Lookups of present sessions that miss | 0 | 0 in every case set (40,000 checked in each) | `make rekey-spread` |
| Capacity | the model's | first refusal at 93.2% of 16,384 on average; three partition fills refuse at the model's entry | `python3 model/capacity.py`, bench run `fill` |
| Cells, block | 217,000 planned | 280,239 (8 x 32,096 + 23,471) | synthesis (specification, Size) |
| Outlines | 30,700 to 30,900 um2, 300,500 to 301,800 um2 | 30,834 um2, 300,643 um2 | sign-off goals |
| Channels between partitions | 12 um | 11.61 um | `make check-floorplan-top` |
| Partition utilization at start | 52% | 51.94% | `make check-utilization` |
| SLVT share | 28% | partition 4.2%, top 14.8%, block 5.2% | `make check-slvt-block` |
| Clock trunk to the partition pins | 240 ps | 203.7 to 209.4 ps | `make flat-clock` |
| Clock insertion delay, partition alone | 300 ps | 265.8 ps | `make check-clock` |
| Flat insertion delay and skew, block | 590 ps, 100 ps | 475.3 ps, 81.9 ps over 81,219 sinks | `make flat-clock` |
| Static IR drop | 1% in a partition, 2% in the top | partition 0.60%; top 1.63% on VDD and 1.78% on VSS | sign-off of each level |
| Scan chains shifted | every chain | 2 of 2 in the partition, 18 of 18 in the top | `make scan-part scan-top` |
| No control output unknown after each reset, four-state | none | none at either level | `make reset-x` |
| Withdrawn 256x128 shape | absent | absent from the 14 netlists and DEFs of every stage at both levels | `make check-withdrawn-all` in `make signoff`, `make check-withdrawn` in `make ci` |
| Mutants caught | 85% of 30, 70% of 20 | partition 29 of 30 and 18 of 20, top 27 of 30 and 16 of 20 | sign-off of each level in the release run ([runs/release_1_0](runs/release_1_0.rst)) |
| Line and branch coverage | 90% | partition 98.8% and 98.9%, top 99.1% and 99.2% | sign-off of each level |

Both levels are routed to GDS at full size and signed off. In one run of
`SIGNOFF_RECORD=1 make signoff` from a clean checkout of commit fbd2e13
(run records part_05 and top_05), the partition's whole sign-off gave
SIGNOFF PASS (28 checks) and the top's, with the partitions as hardened
blocks, SIGNOFF PASS (29 checks, the levels check among them), and every
project check passed: the exceptions listing, flat timing of the whole
block in both modes at SS and FF, the flat clock, scan shift, four-state
reset, SLVT, utilization, floorplan and withdrawn-shape checks. The runs
table `runs/signoff.csv` holds the figures of those two whole runs. Later
commits change only documents and run records.

## Release 1.0

Release 1.0 is commit 9937e3d, tagged `v1.0`. In a clean clone of it,
`make signoff` passed all 17 steps, and the release bars of the sign-off
command then gave SIGNOFF PASS at both levels (partition 28 checks, top 29
checks), after which `make handoff` built the 28 views of both levels with
their manifest (run record release_1_0).

| Figure | sess_part | sess_top |
|---|---|---|
| Release verdict | SIGNOFF PASS | SIGNOFF PASS |
| Setup and hold slack, worst corner and mode | +55.4 ps, +12.0 ps | +95.1 ps, +11.2 ps |
| Static IR drop | 0.60% | 1.78% |
| Mutants caught, all and control | 29 of 30, 18 of 20 | 27 of 30, 16 of 20 |
| Line and branch coverage | 98.8%, 98.9% | 99.1%, 99.2% |
| Die area | 30,834 um2 | 300,643 um2 |

Across the block, flat timing met setup by 43.3 ps and hold by 9.5 ps, the
clock's insertion delay is 475.3 ps with 81.9 ps of skew, and the SLVT
share is 5.2%. The job results are those of the targets table: no instance
of the withdrawn shape in any netlist or DEF, lookup latency of 9 cycles
(10 in a rekey) as in the model, and fills that refuse at the model's entry.

Closed in this release are every sign-off check of both levels and every
project check. Three items of the requirements stay open, each listed
under Open items with its figures: the rekey bound on every seed, the
single-flow lookup rate while the mover runs, and the top's DRC windows
that no draw has covered. The release therefore does not meet the rekey
and single-flow rate targets of the requirements.

## Open items

`signoff/pending` lists what is not met, with its figures:

- The rekey bound is not met on every seed. Over 24 case sets of other
  seeds and keys the bench's rekey took up to 32,761 cycles (7 over
  30,000), and four seeds of 260 never reach the flip, with the mover
  paused (run record rekey_01). Three attempts on the mover, the path
  search and the slot arbiter (run record rekey_02) brought the best to 1
  of 24 sets over and ended every rekey that had room, but not within the
  bound; none is in this release.
- A partition serving a single flow completes 4 lookups in 9 cycles while
  the mover runs, short of one in two, because each lookup reads twice
  during a rekey and the engine takes at least one cycle in nine.
- The top's DRC check draws 615 of its 3,075 windows each run. Four
  draws passed on this layout; three of them, located from their windows'
  shapes, cover 1,262 windows (41%), and the rest of the die is not
  checked (run record release_1_0).

RTL is frozen from commit 924b45b on: a change to `rtl/` needs a reason from
a report, a review or a failing test, named in its commit. Both outlines
(die and core) stand in the specification (Floorplan and budgets,
Outlines).

## Documents

- `doc/specification.rst`: function, tables, update engine, pipeline,
  capacity, resets, floorplan and budgets
- `doc/interface.rst`: ports, words, status, ordering and resets
- `doc/design_review.rst`: the review of the architecture and its cases
- `doc/integration.rst`: clocks, port budgets, memories, power and scan for
  chip integration
- `doc/rebank.rst`: the memory shapes and counts chosen
- `runs/`: the table of runs and a record of each run that decided something
- `tools/README.rst`: the design tools, their versions and which runs each step

## Building and testing

The test command is `make ci`. It runs the reference model's self-check, the
testbench under the sign-off command at both levels, line and branch
coverage and mutants at both levels, the partition flow through global
placement and scan stitching with its checks, the equivalence of that
netlist with the RTL, the floorplan and withdrawn-shape checks, and the
early sign-off of both levels, and ends with a count of passed and failed
steps.

`make signoff` rebuilds both levels from the sources to GDS, runs the whole
sign-off of the partition and then of the top, and then the project's own
checks: utilization, floorplan and scan targets, the withdrawn shape, the
partition's clock and SLVT figures, the scan shift through every chain and
the four-state reset simulation at both levels, flat timing of the block in
both modes at SS and FF, the flat clock insertion delay and skew, and the
SLVT share of the block. It ends with a count of passed and failed steps,
and only a SIGNOFF PASS counts as a pass of a level.

| Command | Result |
|---|---|
| `make ci` | the checks above |
| `make signoff` | both levels to GDS, their sign-off and the checks above |
| `make part`, `make top` | each level through detailed placement, with timing and a picture |
| `make gds-part`, `make gds-top` | each level routed, with its GDS and a picture |
| `make views-part` | the partition's LEF and a Liberty view for each corner |
| `make flat-timing`, `make flat-clock` | flat timing and clock figures of the routed block |
| `make scan-part`, `make scan-top`, `make reset-x` | scan shift and four-state reset simulations |
| `make model` | the two protocol models (outside CI) |
| `make rekey-spread` | the bench's workload on 24 case sets of other seeds, with each rekey's cycles (outside CI) |
| `make exceptions` | every exception of the top with its endpoints, against the top's sign-off |
| `make starve-lookups` | the single-flow floors shown failing on a patched slot arbiter |
| `make handoff` | the hand-off views of both levels from the routed databases (integration notes, Hand-off views) |
| `python3 model/capacity.py` | the capacity figures of the specification |
| `python3 model/gen_cases.py` | the testbench's case files in `tests/cases` |

Build outputs go to `build/`. The project needs the sign-off command
`signoff` (the project's sign-off; only its SIGNOFF PASS signs a level off),
the design tools named in `tools/README.rst`, OpenROAD for pictures,
Verilator, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME/platforms/asap7`). The protocol models need the Debian package
`rumur`, which `make model` installs.
