# Ingress source-address validator

The validator drops packets whose source address lies outside the customer cone provisioned on their ingress interface. One sits in each of the router's 32 pipelines. Every cycle at 1.25 GHz it takes a source address, family, interface and tag from the parser, folds the address to a 48-bit key, probes 16 length classes of counting Bloom filters in four probe slices, confirms the longest class that hits in a 4,096-entry two-choice exact table, and gives the forwarding block a pass, drop or punt verdict exactly 15 cycles later. The control plane inserts and deletes prefixes over a 250 MHz ring, and the updates use the idle cycles of the packet stream.

It is an ASAP7 hierarchical block of three levels: `sav_top` (input stage, update engine, ring buffer, thermal sensor, class pick, output stage), four hardened `sav_slice` partitions and one hardened `sav_confirm` partition.

![sav_top](runs/pictures/sav_top.png)

The routed top of run `make-signoff-5`: the partitions, the register file and the sensor are outlined, the top's own cells are blue, the `clk` tree red and the `ring_clk` tree orange. `runs/pictures/sav_top_crossing.png` shows the sensor crossing with 20 um round it.

## Status: release 1.1

**Release 1.1 is commit `7cccd9b`, built and signed off by run `make-signoff-5` and its views by run `views-4`.** Every level gives `SIGNOFF PASS`, and every own check passes with its bad case failing as it should. Release 1.0 (`9461a2d`, run `make-signoff-4`) had left the confirm's utilization at 49.6%, below its band.

Run `make-signoff-5` (record `runs/eleventh_pass.rst`) was made in a clean clone with `build` linked to an empty folder, so every level was built from committed files. It took four starts in the same clone and folder, each stopped on a fault that the next commit fixed: a pin without an access point in the confirm's routed repair, the confirm's IR drop after its core was narrowed, and then the clock window and the scan enable's trace at the top. The last start, `make -j3 signoff SIGNOFF_ARGS=--record` at `7cccd9b`, built the top from its new clock stage on, ran the three sign-offs and every own check, and passed. `make views` followed in the same clone (`views-4`).

- `sav_slice`, `sav_confirm` and `sav_top` give `SIGNOFF PASS` (`signoff-slice-11`, `signoff-confirm-12`, `signoff-top-13`).
- The top meets setup by 14.3 ps at SS and hold by 2.3 ps at FF, with routing, DRC, LVS, slew, the clock check (port-register skew 26.4 ps), IR (1.04%), the bench, mutants, coverage and equivalence passing.
- Flat timing passes in both modes at SS and FF: setup +6.3 ps, hold +1.8 ps (inside a slice), +21.6 ps from the slices to the top and +18.9 ps from the top to the confirm.
- The clock window passes: every flop and SRAM sees `clk` at 495.2 to 579.4 ps at SS, with 84.2 ps of skew.
- The final floorplan check passes: the confirm's routed utilization is 51.7%, within its band of 51% to 53%, and the slice's 53.2%.
- The other own checks pass, each with its bad case failing as it should: scan shift through all 16 chains, four-state reset, SLVT share, IR at the sensor pins with the workload's activity, the sensor's interface timing and its 3 um keep-out.

The update-stream check (`scripts/update_streams.sh`), added after release 1.1 on the same RTL, fails (run `update-streams-1`). The miss stands in `signoff/pending` (section Open items), and `make signoff` fails on it until the update engine is mended and laid out again.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lookup rate | 1 a cycle | 1.000 verdicts a cycle | bench `+test=workload` in `signoff-top-13` |
| Verdict latency | at most 20 cycles | 15 cycles, fixed | same |
| Update interval | at most 64 cycles | 44.1 mean at half fill (42 without moves, up to 54 with grouped idle slots) | same |
| Update interval, dependent and register streams | at most 64 cycles | **missed**: 84 with groups of four for updates that share a counter or table word with the one before; 84 with pairs and 168 with groups of four for inserts each followed by a register read; 42 with single idle slots | `update-streams-1` |
| Table fill at first refusal | stated in the specification | 47.3% | bench `+test=fill` in `signoff-top-13` |
| Mutants | 85% of 30, 70% of 20 | top 28 of 30, 20 of 20; slice 29 of 30, 19 of 20; confirm 28 of 30, 20 of 20; five survivors proved equivalent by Yosys (one with three steps argued), one open | sign-off runs of `make-signoff-5`; `mutant-equiv-1`, `mutant-equiv-2` |
| Coverage | 90% of lines and branches | 98.5% of lines, 99.2% of branches | `coverage-4`, CI |
| Core clock at SS | 0.8 ns, 24 ps uncertainty, 5% OCV | slice +14.9 ps, confirm +5.6 ps, top +14.3 ps; flat +6.3 ps | `signoff-slice-11`, `signoff-confirm-12`, `signoff-top-13`, `make-signoff-5` |
| Hold at FF | 0 ps | slice +1.8 ps, confirm +2.5 ps, top +2.3 ps; flat +1.8 ps | same |
| Block insertion | 490 to 590 ps to every flop and SRAM at SS, skew 100 ps, flat | 495.2 to 579.4 ps at SS over 15,768 flops and SRAMs, skew 84.2 ps (69.6 at TT, 65.1 at FF) | `make-signoff-5` (`clock_window.sh`) |
| Clock-pin slew | 60 ps at TT | slice 27.1 ps, confirm 32.3 ps, top 33.0 ps | sign-off runs |
| Port-register skew | 40 ps | slice 20.8 ps, confirm 25.4 ps, top 26.4 ps | sign-off runs |
| Slew | Liberty and SDC limits | met at every level | sign-off runs |
| Static IR drop | 1.0% in a partition, 1.5% in the top, 1% at the sensor pins | slice 0.97%, confirm 0.69%, top 1.04%; sensor pins 0.161% (VDD) and 0.112% (VSS) with the workload's activity, an estimate | sign-off runs; `sensor_ir.sh` in `make-signoff-5` |
| DRC, LVS | clean | clean at every level | sign-off runs |
| Power at the workload | not stated | 313.2 mW at TT for the block, an estimate on the SRAMs' typical views | `signoff-top-13` |
| Utilization, routed | slice 54%, confirm 53% | 53.2% and 51.7%, within their bands of 52% to 54% and 51% to 53% | `floorplan_check.sh --final` in `make-signoff-5` |
| SLVT share | at most 28% of cells | slice 0.46%, confirm 4.46%, top 1.82%, block 1.25% | `slvt_share.sh` in `make-signoff-5` |
| Channels | at most 12 um | 12 um channels, SRAM channels 11.95 um | floorplan check |
| Outline | near 2.2:1, fixed at RTL freeze | 466.128 x 205.200 um, 2.27:1 | floorplan check, the limits' outline goals |
| Cells | about 106,000 | 97,888 synthesized (4 x 16,247 + 11,708 + 21,188) | sign-off runs |
| SRAMs | 45 at three classes | 57 at four classes (48 + 8 + 1) | `synth-c4` |

Figures that rest on the typical-only fakeram Liberty are estimates. The run table, the records of the runs that decided something and the history of the top's passes are in `runs/`.

## Open items and known weaknesses

One item is open in `signoff/pending`:

- `update_streams`: two kinds of update stream miss the interval of 64 cycles, with the figures in the targets table above. The cause is in the Specification, section Update interval. A mend changes the update engine and the words that the partitions hold for it, which needs a new layout of every level, and was not made.

These stay open outside it:

- One mutant of the confirm's draw survives (confirm 13). Its proof passes only under an assumption on the engine's request spacing, which no run could prove or refute (`runs/mutants.rst`). Survivor 11 of the slice's draw is proved equivalent on its bank, with three steps argued from the RTL. The sign-off's mutant bars are met.
- Thin margins on the released layout: flat hold +1.8 ps inside a slice, hold +2.3 ps at the top and +2.5 ps in the confirm, the confirm's utilization 0.7 points above its band's lower edge, and the clock window's latest arrival 10.6 ps inside its late edge.

Known weaknesses of the design:

- Updates that share a counter word or a table word with the one before, and inserts that alternate with register requests, are served one at a time, so with paired or grouped idle slots they miss the update interval (section Open items).
- The table refuses its first insert at about 47% fill (`table_fill_pct` 47.3%), and above about 60% fill the grouped update interval can exceed 64 cycles (Specification, section Update interval).
- The partitions' timing models give each output one clock-to-output arc, drawn from the latest arrival, and their clock pin as a lumped load, so a top timed over them reads hold behind their outputs up to 18 ps later than flat timing does. The top's second routed repair takes hold 20 ps early there, and the flat timing check judges it. The hand-off Liberty of `sav_top` has the same limit (Integration notes, section On-chip variation).
- The top's detailed route is not repeated exactly from run to run: the first routed repair of `make-signoff-4` read -24 ps of setup where `make-signoff-3` read -22 ps on the same inputs. The repair stages that follow adapt, but figures of two runs differ by a few ps.
- The top's clock tree is balanced on estimates, and the last corrections come from flavour swaps on the routed tree (`flow/eco_clock_top.tcl`), which can only slow a branch. Their offsets at the partitions' pins were read from run `make-signoff-5`.
- The sensor crossing is the top's narrowest place: 171 and 136 nets cross the sensor's two edges against about 250 tracks each.
- The pass, drop and punt counters read the verdict registers in the same cycle, so those registers stand between the confirm and the counters.
- The tree stage balances the top's clock on estimates corrected by each region's error, read from two routed passes; a larger change to the top's placement needs new readings.
- The router's stop on pins without an access point (DRT-1231) was not explained. Both stops seen were on the scan enable pin of a scan flop, one at the top and one in the confirm, and every routed repair now runs again past it (`flow/route_again.sh`).
- The vertical channel's cells hang on a single M7 strap of each supply.

## RTL freeze

The RTL is frozen at commit `7718627`, with the outline of 466.128 x 205.200 um (2.27:1), the slices at 159.840 x 95.040 um and the confirm at 94.176 x 179.280 um. Two RTL changes have been made since, each with its reason in the specification (section Sizing): the update engine keeps its binary state codes in synthesis, since Yosys had re-encoded them one-hot and the register comparison failed (run `signoff-top-1`), and the class pick keeps its own copy of the class lengths, which takes about 190 nets off the sensor crossing (run `cross-late-top`). Later RTL changes need a reason from a report, a review or a failing test.

## Tools

The project needs the installed `signoff` command, which is its sign-off. Only `SIGNOFF PASS` at every level is signed off. It also uses Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, GNU make, Python 3 with docutils, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Test command

```
make ci
```

`.ci/run` installs what it needs and calls it. It runs, through `scripts/ci.sh`:

- `signoff run signoff/sav_top.toml --only lock,design,bench,mutants` (the testbench on the RTL, nine runs, and mutants);
- `signoff run signoff/sav_top.toml --only coverage`, whose bar is 90% of lines and of branches;
- the flow of `sav_slice` through global placement, which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply pin;
- `scripts/floorplan_check.sh` on the placed slice and its bad cases in `tests/cases/floorplan_bad`;
- `signoff run --early` on every level (the placed slice, the synthesized confirm and top).

A clean clone of commit `c1fbee6` passed it in 568 s at eight cores (`CI_CORES=8`) with HOME empty.

## Building and sign-off

Make `build` a link to a folder outside the checkout (for example under `/var/cache`), or let make create it. Each stage is redone only when the content of its inputs changes.

| Target | Result |
|---|---|
| `make counts` | synthesis of every level and the cell counts |
| `make sav_slice-final`, `make sav_confirm-final` | a partition through scan, clock tree, routing, flavour swaps, routed repair, fill and GDS |
| `make sav_top-final` | the partitions, their abstracts and per-corner timing models, and the top to GDS, through its two routed repairs, the slew swaps and the clock swaps |
| `make views` | the hand-off views in `build/views/`: GDS of the whole block, LEF of `sav_top`, its Liberty at SS, TT and FF with the measured insertion delay, every level's netlist and SPEF, the project's SDC and a stand-alone hand-off SDC per mode; each is read back in a fresh OpenROAD or OpenSTA session, and the bad cases in `tests/cases/views_bad` must fail |
| `make signoff` | every level rebuilt to GDS where its inputs changed, `signoff run` of each level, then every own check below in turn; it fails at the end if a sign-off run or a check failed; `SIGNOFF_ARGS=--record` records the runs' figures, `TOP_SIGNOFF_JOBS` (12) sets the top run's cores |
| `make checks` | the own checks of the placed levels: four-state simulation, floorplan check and scan shift, each with its bad case |
| `make pictures` | layout pictures of every level |

`make signoff` runs these own checks after the sign-off runs, each followed by its bad case in `tests/cases/`, which must fail. Every check runs to its end whatever the others gave, and none starts a sign-off run:

| Check | Script | Measures |
|---|---|---|
| flat timing | `scripts/flat_timing.sh` | setup and hold across the levels from each level's sign-off netlist and parasitics, in both modes at SS and FF, sensor interface included |
| clock window | `scripts/clock_window.sh` | insertion delay of `clk` at every flop and SRAM of the block, flat, at SS, TT and FF; 490 to 590 ps at SS and 100 ps of skew at every corner |
| scan shift | `scripts/scan_shift.sh` | a pattern through all 16 chains of the final netlists |
| four-state | `scripts/fourstate.sh` | no control output unknown after reset, on the final netlists |
| final floorplan | `scripts/floorplan_check.sh --final` | routed utilization of each partition against its target, from 2 points below to the target itself, channel widths, outline and aspect, halos, sensor keep-out, pins and chains |
| SLVT share | `scripts/slvt_share.sh` | SLVT cells of each level and of the block, at most 28% |
| sensor IR | `scripts/sensor_ir.sh` | static IR drop at the sensor's VDD and VSS pins with the workload's activity over the sign-off's power window and the sensor's 0.6 mA, at most 1% |
| sensor timing | `scripts/sensor_timing.sh` | setup and hold at every sensor pin on `ring_clk`, flat, in both modes at SS and FF, against the sensor's 150 ps setup, 60 ps hold and 350 ps output figures |
| sensor keep-out | `scripts/sensor_keepout.sh` | no cell of any level within 3 um of the sensor |
| update streams | `scripts/update_streams.sh` | mean cycles an update of four request streams with keys at line rate and idle cycles single, in pairs and in groups of four, on the RTL, at most 64; it fails now (section Open items) |

`scripts/mutant_equiv.sh` proves, with Yosys, that a surviving mutant is equivalent to the original unit where no test can tell them apart at the ports; `tests/cases/mutant_equiv` holds its cases and a mutant that must fail.

The SDC sets no limit on clock-path slew, so no own check measures it. The sign-off's clock check holds clock pins to 60 ps at TT.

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
| `mk/` | make rules of the own checks of the final layout |
| `signoff/`, `designs/` | sign-off configuration, open items and the design descriptions |
| `scripts/` | own checks, the CI script and the picture and view generators |
| `tests/cases/` | bad inputs of the own checks |
| `runs/` | run table, run records, sign-off figures and layout pictures |
