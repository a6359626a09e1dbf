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

![placed top, eight partitions in two rows](runs/top_02_placed.png)

## Targets and results

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock, SS, 0.63 V, 100 C | 943 ps | partition placed +73.4 ps, routed +60.6 ps; top placed +52.3 ps (ideal clocks at the top) | `make timing-part route-part timing-top` at 777db5e ([runs/top_02](runs/top_02.rst)) |
| Setup and hold at sign-off, partition | 0 ps | setup +86.3 ps at SS, hold +4.1 ps at FF | sign-off of the partition ([runs/part_03](runs/part_03.rst)) |
| Lookup latency, no contention | 11 cycles (12 in a rekey) | 9 (10) | bench run `latency` |
| Requests taken per 1,000 cycles offered | 1,000 | 1,000 | bench run `workload` |
| Full rekey at 90% fill, one request per cycle | 30,000 cycles | 29,056 | bench run `workload` |
| Lookups of present sessions that miss | 0 | 0 of 40,000 checked | bench run `workload` |
| Capacity | the model's | first refusal at 93.2% of 16,384 on average | `python3 model/capacity.py` (specification, Capacity) |
| Cells, block | 217,000 planned | 269,148 (8 x 30,676 + 23,740) | synthesis at 777db5e (specification, Size) |
| Partition utilization at start | 52% | 51.96% | `make check-utilization` at 777db5e |
| SLVT share, partition | 28% | 6.8% (routed) | `make check-slvt` at 777db5e |
| Clock insertion delay, partition | 300 ps of the 590 ps budget | 263.7 ps (routed) | `make check-clock` at 777db5e |
| Skew, partition | 100 ps | 71.3 ps | `make check-clock` at 777db5e |
| Withdrawn 256x128 shape | absent | absent from every netlist and DEF checked | `scripts/check_withdrawn.sh` in `make ci` |
| Static IR drop | 1% in a partition, 2% in the top | partition VSS 19.2%, VDD 1.34%; top not measured | sign-off of the partition ([runs/part_03](runs/part_03.rst)) |
| Flat insertion delay and skew, block | 590 ps, 100 ps | not measured yet (top has no clock tree) | |
| Mutants caught, top | 85% of 30, 70% of 20 | 26 of 30, 15 of 20 | `make ci` (step mutants-top) at b2a4ff3 |
| Mutants caught, partition | 85% of 30, 70% of 20 | 26 of 30, 15 of 20 | `make ci` (step mutants-part) at b2a4ff3 |
| Line and branch coverage | 90% | top 99.1% and 99.2%, partition 98.8% and 98.9% before the last engine change; the last sign-off run of the partition failed, its coverage build of the latency run stopping at the watchdog | `signoff run ... --only coverage`, [runs/part_03](runs/part_03.rst) |

The block is not signed off. Both levels are placed at full size, and the
partition is routed to a GDS with no DRC violations. Its last whole sign-off
run failed on static IR drop, structure, gate-level simulation and coverage,
and each stands in `signoff/pending` with its figure. The top's clock tree, routing and sign-off are
the next work. RTL is not frozen yet.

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
testbench under the sign-off command at both levels, the partition flow
through global placement and scan stitching with its checks, the equivalence
of that netlist with the RTL, the floorplan and withdrawn-shape checks, and
the early sign-off of both levels, and ends with a count of passed and failed
steps.

| Command | Result |
|---|---|
| `make ci` | the checks above |
| `make part`, `make top` | each level through detailed placement, with timing and a picture |
| `make views-part` | the partition's LEF and a Liberty view for each corner |
| `make model` | the two protocol models (outside CI) |
| `python3 model/capacity.py` | the capacity figures of the specification |
| `python3 model/gen_cases.py` | the testbench's case files in `tests/cases` |

Build outputs go to `build/`. The project needs the sign-off command
`signoff` (the project's sign-off; only its SIGNOFF PASS signs a level off),
the design tools named in `tools/README.rst`, OpenROAD for pictures,
Verilator, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME/platforms/asap7`). The protocol models need the Debian package
`rumur`, which `make model` installs.
