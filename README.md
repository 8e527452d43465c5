# Ingress source-address validator

The validator drops packets whose source address lies outside the customer cone provisioned on their ingress interface. One sits in each of the router's 32 pipelines. Every cycle at 1.25 GHz it takes a source address, family, interface and tag from the parser, folds the address to a 48-bit key, probes 16 length classes of counting Bloom filters in four probe slices, confirms the longest class that hits in a 4,096-entry two-choice exact table, and gives the forwarding block a pass, drop or punt verdict exactly 15 cycles later. The control plane inserts and deletes prefixes over a 250 MHz ring, and the updates use the idle cycles of the packet stream.

It is an ASAP7 hierarchical block of three levels: `sav_top` (input stage, update engine, ring buffer, thermal sensor, class pick, output stage), four hardened `sav_slice` partitions and one hardened `sav_confirm` partition.

![sav_top after global placement](runs/pictures/sav_top.png)

The picture shows the top after global placement (run `place-c4-top`): the four mirrored slices, the confirm in the east column, the sensor at the crossing of the channels and the ring buffer at the north end of the west strip.

**The block is not signed off.** Every level is placed on its floorplan and meets 0.8 ns at placement. The slice and the confirm are routed to GDS, and the slice has been through the whole `signoff run` with four items open (see `signoff/pending`). The top is not yet routed, the partitions' scan chains are stitched before their clock trees but the routed databases predate that stage, and the confirm misses setup by 14 ps after routing.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lookup rate | 1 a cycle | 1.000 verdicts a cycle | bench `+test=workload` |
| Verdict latency | at most 20 cycles | 15 cycles, fixed | bench `+test=workload` |
| Update interval | at most 64 cycles | 44.1 mean (42 without moves, up to 54 with grouped idle slots at half fill) | bench `+test=workload` |
| Table fill at first refusal | stated in the specification | 47.3% | bench `+test=fill` |
| Mutants, coverage | 85% of 30, 70% of 20; 90% lines and branches | 26 of 30, 19 of 20; 98.5% lines, 99.2% branches | `function-3`, `coverage-1` |
| Core clock at SS | 0.8 ns | routed WNS +6 ps slice, -14 ps confirm; placed +8 ps top and flat (estimates) | `route-c4-*`, `place-c4-scan-top`, `flat-c4-scan` |
| Hold at FF | 0 ps | +2 ps slice, +5 ps confirm, routed | `route-c4-*` |
| Partition clock latency and skew | skew at most 100 ps | slice 256 ps mean, 46 ps skew; confirm 263 ps mean, 77 ps skew (SS) | `route-c4-*` |
| Static IR drop in a partition | 1.0% | 0.91% in the slice | `route-c4-slice` sign-off |
| DRC, LVS | clean | slice clean in the sign-off; router clean on both partitions | `route-c4-*` |
| Cells | about 106,000 | 95,900 synthesized (4 x 15,930 + 11,708 + 20,505) | `synth-c4` |
| SRAMs | 45 at three classes | 57 at four classes (48 + 8 + 1) | `synth-c4` |
| Outline | near 2.2:1 | 460.1 x 205.2 um, 2.24:1 | `place-c4-top` |
| Utilization | slice 54%, confirm 53% (routed) | 57.5% and 52.7% routed | `route-c4-*` |
| SLVT share | at most 28% | 0.5% slice, 7.3% confirm routed, 2.8% top placed | `route-c4-*`, `place-c4-top` |
| Block insertion 490 to 590 ps, IR at the sensor pins | see the specification | not measured yet, the top has no tree | |

Figures that rest on the typical-only fakeram Liberty are estimates. The run table and the records of the runs that decided something are in `runs/`.

## Tools

The project needs the installed `signoff` command, which is its sign-off. Only `SIGNOFF PASS` at every level is signed off. It also uses Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, GNU make, Python 3 with docutils, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Test command

```
make ci
```

`.ci/run` installs what it needs and calls it. It runs, through `scripts/ci.sh`:

- `signoff run signoff/sav_top.toml --only lock,design,bench,mutants` (the testbench on the RTL, nine runs, and mutants);
- the flow of `sav_slice` through global placement, which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply pin;
- `scripts/floorplan_check.sh` on the placed slice and its bad cases in `tests/cases/floorplan_bad`;
- `signoff run --early` on every level (the placed slice, the synthesized confirm and top).

Open items of the sign-off stand in `signoff/pending` while they are open. None is listed for the checks that CI runs.

## Building

Make `build` a link to a folder outside the checkout (for example under `/var/cache`), or let make create it. Each stage is redone only when the content of its inputs changes.

| Target | Result |
|---|---|
| `make counts` | synthesis of every level and the cell counts |
| `make sav_slice-place`, `make sav_confirm-place` | a partition through global placement |
| `make sav_top-place` | partitions, their abstracts and timing models, and the top through global placement |
| `make sav_slice-final`, `make sav_confirm-final` | a partition through clock tree, routing, ECO, fill and GDS |
| `make all` | the above placement and flat timing across the levels |
| `make checks` | own checks: four-state reset simulation, floorplan check and scan shift simulation, each with its bad case |
| `make pictures` | layout pictures of every level |

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review table, integration notes |
| `rtl/` | SystemVerilog of every level |
| `models/` | simulation models of the SRAM macros and the sensor |
| `views/` | LEF and Liberty of the sensor, written by `scripts/sensor_views.py` |
| `model/`, `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC of every level in modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD stage scripts and per-level settings |
| `signoff/`, `designs/` | sign-off configuration and the design descriptions |
| `scripts/` | own checks, the CI script and the picture and view generators |
| `runs/` | run table, run records and layout pictures |
