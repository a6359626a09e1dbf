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

![routed top, eight partitions in two rows about the spine (the same layout in releases 1.0 and 1.1)](runs/top_05_routed.png)

## Release 1.1

Release 1.1 is commit ab2c90e. It is a functional ECO of the partition on
the layouts of release 1.0: the slot arbiter keeps the SRAMs for lookups that
follow each other and lets a lookup that arrives alone wait one cycle for
the update engine, and a lookup during a rekey leaves out its old read once
the mover has passed its old buckets. The RTL, model, testbench and case
changes stand as patches in `eco/`, which make applies to a copy of the
sources (`build/eco/tree`), while `rtl/` and the flow scripts stay those of
1.0, so that make still rebuilds the 1.0 databases exactly. The ECO
partition keeps the 1.0 outline, pins and pin order, macros, supply grid
and clock entry, and its registers start from their 1.0 places. The top
keeps its 1.0 layout and takes the ECO partition's views (run record
eco_01). Each ECO level is signed off by its own configuration
(`signoff/sess_part_eco.toml`, `signoff/sess_top_eco.toml`) with the locked
limits of its level and a [frozen] table against the 1.0 routed database.
In a clean clone of commit ab2c90e with an empty build folder,
`SIGNOFF_RELEASE=1 make signoff` passed all 18 steps in 119 minutes: the
release bars gave SIGNOFF PASS at both ECO levels (partition 29 checks, top
30 checks, the levels check among them), and every project check passed on
the ECO layout. `make handoff` then wrote the views of both releases (run
record release_1_1). On the same commit's 1.0 databases both 1.0
configurations gave SIGNOFF PASS under the release bars. A repeat of `make
signoff` on commit 638dbfb gave the same verdicts and layouts in 102
minutes. That commit no longer builds the 1.0 layouts again during the
ECO's build. Release 1.1 meets the single-flow lookup rates, which 1.0
missed, but not the rekey bound (Open items).

## Targets and results

Figures of release 1.1 (the release run of commit ab2c90e unless a run is
named).

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock, SS, 0.63 V, 100 C, partition | 943 ps | setup +68.4 ps, hold +13.5 ps (worst corner and mode) | sign-off of the ECO partition, SIGNOFF PASS |
| Core clock, top | 943 ps | setup +26.3 ps, hold +10.1 ps (worst corner and mode) | sign-off of the ECO top, SIGNOFF PASS |
| Flat timing of the block, both modes, SS and FF | 0 ps | worst setup +9.5 ps (func, SS, across the boundary), worst hold +12.5 ps (SS) | `make flat-timing-eco` |
| Lookup latency, no contention | 11 cycles (12 in a rekey) | 9 with the engine idle, 9 to 10 with it busy; 9 to 11 in a rekey; as the model gives | bench run `latency` |
| Requests taken per 1,000 cycles offered | 1,000 | 1,000 | bench run `workload` |
| Lookups completed by one partition, single flow | one a cycle (one in two in a rekey) | 10 in 10 idle and under host inserts, 5 in 10 during the walk, 10 in 10 once its old buckets are passed | bench run `single_flow` |
| Full rekey at 90% fill, one request per cycle | 30,000 cycles | up to 33,021 over 194 of 204 case sets (mean 27,721, 99th percentile 31,981, 25 over); 10 sets never flip, seeds 67, 74, 82 and 125 among them (open) | `make rekey-spread` ([runs/rekey_03](runs/rekey_03.rst)) |
| Lookups of present sessions that miss | 0 | 0 in every case set | `make rekey-spread` |
| Capacity | the model's | first refusal at 93.2% of 16,384 on average; three partition fills refuse at the model's entry | `python3 model/capacity.py`, bench run `fill` |
| Cells, block | 217,000 planned | 282,225 (8 x 32,365 + 23,305) | synthesis (specification, Size) |
| Outlines | 30,700 to 30,900 um2, 300,500 to 301,800 um2 | 30,834 um2, 300,643 um2, both kept from 1.0 | sign-off goals, [frozen] |
| Channels between partitions | 12 um | 11.61 um | `make check-floorplan-top-eco` |
| Partition utilization at start | 52% at freeze | 51.91% (reported, the outline is fixed) | `make check-utilization-eco` |
| SLVT share | 28% | partition 5.6%, top 14.8%, block 6.5% | `make check-slvt-block-eco` |
| Clock insertion delay, partition alone | 300 ps | 271.6 ps | `make check-clock-eco` |
| Flat insertion delay and skew, block | 590 ps, 100 ps | 475.3 ps, 80.0 ps over 81,195 sinks | `make flat-clock-eco` |
| Scan chains shifted | every chain | every chain of both ECO levels | `make scan-part-eco scan-top-eco` |
| No control output unknown after each reset, four-state | none | none at either level | `make reset-x-eco` |
| Withdrawn 256x128 shape | absent | absent from every netlist and DEF of the 1.0 start and the ECO levels | `make check-withdrawn-eco` |
| Mutants caught | 85% of 30, 70% of 20 | partition 29 of 30 and 17 of 20, top 28 of 30 and 16 of 20 | sign-off of each ECO level |
| Line and branch coverage | 90% | partition 98.8% and 98.9%, top 99.1% and 99.2% | sign-off of each ECO level |
| Static IR drop | 1% in a partition, 2% in the top | partition 0.60%, top 1.77% | sign-off of each ECO level |

## Release 1.0

Release 1.0 is commit 9937e3d. In a clean clone of it `make signoff` (now
`make signoff-1.0`) passed
all 17 steps and the release bars gave SIGNOFF PASS at both levels
(partition setup +55.4 ps and hold +12.0 ps, top +95.1 ps and +11.2 ps),
and `make handoff` built its views (run record release_1_0). It does not
meet the single-flow lookup rates of the requirements (8 lookups in 9 cycles
under host inserts, 4 in 9 during the walk), nor the rekey bound (7 of 24
case sets over 30,000 cycles, four seeds of 260 never flip). Its databases
are still built by `make gds-part views-part gds-top` and judged by
`make signoff-1.0` and the configurations `signoff/sess_part.toml` and
`signoff/sess_top.toml`. On the 1.0 databases of the clean build of
release 1.1's commit, both configurations gave SIGNOFF PASS under the
release bars again (partition 28 checks, top 29; run record release_1_1).

## Open items

`signoff/pending` lists what is not met, with its figures:

- `rekey_bound` (releases 1.0 and 1.1): the rekey bound is not met on every
  seed. Release 1.1 brings the cycles per engine slot from 2.02 to 1.925,
  but the engine is that of 1.0: 25 of 204 case sets take longer than
  30,000 cycles and 10 never reach the flip. Three engine designs measured
  in the model (run record rekey_03), after the three of release 1.0 (run
  record rekey_02), end almost every rekey but still miss the bound, because
  the partitions that the shard hash fills to 96 or 97% need long walks. No
  engine change is in either release, so neither meets the rekey target of
  the requirements.
- `drc_windows` (releases 1.0 and 1.1): the top's DRC check draws 615 of its
  3,075 windows in each run, so about half of the die has not been drawn
  (run records release_1_0 and release_1_1).

The single-flow lookup rates, open in release 1.0, are met in release 1.1.
While one partition receives a lookup in every cycle, its update engine now
gets no SRAM cycle, so every update of the block and a rekey wait for the
first gap (interface, Latency and rate; design review, row 20).

RTL is frozen from commit 924b45b on: the RTL of release 1.1 is the
patched copy, and `rtl/` keeps release 1.0. Both outlines (die and core)
stand in the specification (Floorplan and budgets, Outlines).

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

The test command is `make ci`. It makes the patched copy of the sources,
runs the reference model's self-check, the testbench under the sign-off
command at both ECO levels with line and branch coverage and mutants, the
testbench of the 1.0 configurations, the ECO partition's flow through
global placement and scan stitching with its checks and the equivalence of
that netlist with the patched RTL, and the early sign-off of both ECO
levels, and ends with a count of passed and failed steps. After the copy it
runs four chains side by side: the mutants of each ECO level, the benches
and coverage, and the model's self-check with the flow and early runs. In
a clean clone of commit 638dbfb with an empty HOME it took 19 minutes (13
passed, 0 failed).

`make signoff` rebuilds the 1.0 databases from the frozen sources, builds
the ECO levels on them, runs the whole sign-off of the ECO partition and
then of the ECO top, and the project's own checks on the ECO layout:
utilization, floorplan and scan targets, the withdrawn shape, the
partition's clock and SLVT figures, the scan shift through every chain and
the four-state reset simulation at both levels, flat timing of the block in
both modes at SS and FF, the flat clock insertion delay and skew, the SLVT
share of the block and the exceptions listing. `SIGNOFF_RELEASE=1` judges
each level by the release bars. It ends with a count of passed and failed
steps, and only a SIGNOFF PASS counts as a pass of a level. `make
signoff-1.0` does the same for release 1.0.

| Command | Result |
|---|---|
| `make ci` | the checks above |
| `make signoff`, `make signoff-1.0` | release 1.1 or 1.0 to GDS, its sign-off and the checks above |
| `make eco-tree` | the sources with the patches of `eco/` applied, in `build/eco/tree` |
| `make gds-part-eco views-part-eco gds-top-eco` | the ECO levels on the 1.0 databases |
| `make part`, `make top` | each 1.0 level through detailed placement, with timing and a picture |
| `make gds-part`, `make gds-top` | each 1.0 level routed, with its GDS and a picture |
| `make views-part` | the 1.0 partition's LEF and a Liberty view for each corner |
| `make flat-timing-eco`, `make flat-clock-eco` | flat timing and clock figures of the routed ECO block (`make flat-timing`, `make flat-clock` for 1.0) |
| `make scan-part-eco`, `make scan-top-eco`, `make reset-x-eco` | scan shift and four-state reset simulations of release 1.1 |
| `make model`, `make model-1.0` | the two protocol models of each release (outside CI) |
| `make rekey-spread`, `make rekey-spread-1.0` | the bench's workload on case sets of other seeds (204 for 1.1, 24 for 1.0), with each rekey's cycles (outside CI) |
| `make exceptions-eco` | every exception of the ECO top with its endpoints, against its sign-off |
| `make starve-lookups` | the single-flow floors shown failing on a patched slot arbiter |
| `make handoff` | the hand-off views of both releases from the routed databases (integration notes, Hand-off views) |
| `python3 model/capacity.py` | the capacity figures of the specification |
| `python3 model/rekey_study.py` | the rekey study of the model and its engine variants (run record rekey_03) |
| `python3 model/gen_cases.py` | the testbench's case files in `tests/cases` |

Build outputs go to `build/`. The project needs the sign-off command
`signoff` (the project's sign-off; only its SIGNOFF PASS signs a level off),
the design tools named in `tools/README.rst`, OpenROAD for pictures,
Verilator, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME/platforms/asap7`). The protocol models need the Debian package
`rumur`, which `make model` installs.
