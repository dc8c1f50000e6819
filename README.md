# Dinajpur-HAU

Dinajpur-HAU is the curve and hair hit attribute unit of a GPU ray-tracing core. It takes up to two
curve hits per cycle from traversal, evaluates each hit's cubic segment by de Casteljau in one of four
bank partitions (each with its own segment and strand attribute caches, line requests to the L1 and
credit-based fills), rebuilds the hit point and normal in the finish partition, and returns a 336-bit
record per hit, out of order by tag. It is built in ASAP7 at 1.47 GHz (680 ps) as three levels:
`hau_bank` (one layout placed four times), `hau_finish` and `hau_top`.

![Overview of the routed top: the four bank partitions and the finish partition (blue outlines), their SRAMs and register files (orange), and the top's own wires in the channels and strips (M4 purple, M5 red, M6 blue, M7 teal)](runs/hau_top_overview.png)

The specification is `doc/plan.rst` with `doc/interface.rst`; the review table is
`doc/design_review.rst`, the bus plan `doc/bus_plan.rst` and the notes for chip integration
`doc/integration.rst`. The closure of the first full pass is recorded in `runs/closure.rst`, that of release 1.1 in
`runs/closure_1_1.rst`, the finish partition's area recovery of release 1.2 in `runs/closure_1_2.rst`, and
release 1.3's ECO in `runs/eco_1_3.rst`.

Release 1.3 is release 1.2 with one functional change, made as an ECO on release 1.2's routed bank:
configuration opcode 3 invalidates one segment or strand attribute line (interface specification,
section One-line invalidate). The frozen RTL, testbench, cases and scripts are unchanged, so make
still builds release 1.2. `eco/` holds the patches to a copy of the RTL, model, cases and
testbench, and the scripts that put the new cones into the routed bank and time the top around it.

## Targets and results

The table gives release 1.2's figures. Release 1.3 changes the bank alone; its figures follow the
table.

Release 1.2 is commit b25e2b9. Its figures come from `make signoff` run on a clean checkout of
that commit beside the project (`runs/release.rst`): every level rebuilt to GDS, the equivalence
checks, the sign-off command's whole run of each level and the project's own checks (`make
checks`). Later commits leave release 1.2's build as it was: on a clean checkout of 0c989a3 its
three DEFs rebuilt byte for byte (bank 0e69c31d, finish ca099b58, top 0a1da378), and after
3d8179d, which changes a comment in the finish partition's constraints, the finish partition
rebuilt to the same DEF. The first candidate of release 1.2, 77880fa, failed
the top's electrical check. Releases 1.1 (3fac466) and 1.0 (9f26443) stay buildable from their
commits.

| target | specification | measured | run |
|---|---|---|---|
| spread hits | at least 666 per kcycle | 667 | whole runs, bench `+test=workload` |
| gathered hits | at least 166 per kcycle | 167 | whole runs, bench `+test=gathered` |
| intake port to far bank queue | at most 4 cycles | 3 | `make latency` |
| fill port to far segment SRAM write | at most 5 cycles | 3 | `make latency` |
| bank result register to finish input | at most 4 cycles | 2 | `make latency` |
| bus latencies of the bus plan | as planned | all 21 as planned | `make latency` |
| bus budgets (the top's share 430 ps on its own hops) | 230 / 200 / 230 ps | every part within, least margin 37.6 ps (result of u_bank0 into the finish partition, channel) | `make checks` |
| outline, bank / finish / top | 32,000 / 28,900 / 189,100 um2 | 31,838 / 28,748 / 188,138 um2 | whole runs |
| setup / hold, bank | 0 / 0 | +1.96 / +0.67 ps | bank whole run |
| setup / hold, finish | 0 / 0 | +8.65 / +2.45 ps | finish whole run |
| setup / hold, top (partitions by their views) | 0 / 0 | +9.28 / +6.31 ps | top whole run |
| flat timing, both levels, SS and FF, both modes | 0 / 0 | setup +3.7 ps SS, hold +5.0 ps FF | `make checks` |
| clock insertion from the corner pin | at most 650 ps | 569.1 ps SS, 395.5 ps FF | `make checks` |
| skew across both levels | at most 120 ps | 67.9 ps SS, 52.2 ps FF | `make checks` |
| hold cells | under 7% of cell area | bank 1.89%, finish 1.95%, top 5.86%, whole design 2.12% | `make checks` |
| SLVT share | at most 35% of cells | bank 17.6%, finish 14.7%, top 12.5% | `make checks` |
| utilization after routing | bank 62%, finish 64% (within a point; the issue's band 63.0% to 64.5%) | 61.8%, 64.45% (release 1.1: 65.035%) | whole runs |
| static IR drop | 1.0% a partition, 2.0% the top | bank 0.79%, finish 0.56%, top 3.81% VDD, 3.87% VSS at the partitions' centre nodes | whole runs |
| drop from bump to cell (own check in place of the top's figure) | at most 3% | 2.03% VDD, 1.95% VSS | `make checks` |
| power, workload | no limit | bank 89.2 mW, finish 133.8 mW, whole design 506.5 mW | whole runs |
| mutants, all / control | 26 of 30 / 14 of 20 | bank 96.7% / 100%, finish 90% / 100%, top 100% / 85% | whole runs, `runs/mutants.rst` |
| coverage, lines and branches | 90% | 100% at every level | whole runs |
| scan chains | at most 2,000 flops each | bank 873, finish 1,594, top 846; shift passes | `make checks` |
| DRC, LVS | clean | clean at every level (DRC on a sample of windows, see Open) | whole runs |

Release 1.3 is commit 0c989a3. Its figures come from `make signoff` run on a clean checkout of
that commit beside the project (`runs/eco_1_3.rst`, section Release run), where they differ from
release 1.2 or are new:

| target | specification | measured | run |
|---|---|---|---|
| setup / hold, ECO'd bank | 0 / 0 | +1.45 / +0.67 ps | whole run of `hau_bank-eco` |
| setup / hold, top with the ECO'd bank (by its views) | 0 / 0 | +9.28 / +6.31 ps | whole run of `hau_top-eco` |
| utilization, ECO'd bank | 62% within a point | 61.98% | whole run of `hau_bank-eco` |
| ECO cells | moved 0; added at most the cones' 1,262 plus 202 for repair | moved 0, added 1,329 (67 repair buffers), removed 639, swapped in place 16, nets rerouted 3,167 | whole run of `hau_bank-eco`, `make eco-cells` |
| mutants, patched copy | 26 of 30 / 14 of 20 | bank 96.7% / 100%, top 100% / 85%; 7 planted faults of the new logic all caught | function runs, `make eco-mutants-new` |
| flat timing with the ECO'd bank | 0 / 0 | setup +3.7 ps SS, hold +5.0 ps FF | `make eco-checks` |
| hold cells, ECO'd bank / whole design | under 7% | 1.87% / 2.11% | `make eco-checks` |
| static IR drop | 1.0% a partition, 2.0% the top | ECO'd bank 0.79%, top 3.81% VDD, 3.87% VSS at the partitions' centre nodes | whole runs |
| drop from bump to cell (own check in place of the top's figure) | at most 3% | 2.03% VDD, 1.95% VSS | `make eco-checks` |
| power, workload | no limit | ECO'd bank 89.2 mW, whole design 506.65 mW | whole runs |
| release bars on the ECO'd bank | SIGNOFF PASS | SIGNOFF PASS, 30 checks | `signoff run --release` |

## Status

**Dinajpur-HAU 1.3 (0c989a3) is not signed off**, for the cause that stops release 1.2. In the
release run of 0c989a3 (`make -j3 signoff THREADS=4` on a clean checkout beside the project, 6,047 s,
exit 0): `SIGNOFF PASS hau_bank-eco` (29 checks; [frozen] 7 of 7, goals 5 of 5), `SIGNOFF PASS
hau_finish` (28 checks), and `SIGNOFF OPEN hau_top-eco` on the two static drop rows alone ([frozen]
4 of 4, levels 2 of 2). With the release bars on the same checkout and layouts, `SIGNOFF PASS
hau_bank-eco` (30 checks). Every own check of `make eco-checks` passes on the ECO'd design, the drop
budget included. The ECO's routed netlist is proved equal to the patched RTL, and against release
1.2's routed netlist it differs at the 320 valid registers alone.

**Dinajpur-HAU 1.2 is not signed off.** In the release run of b25e2b9: `SIGNOFF PASS hau_bank`
and `SIGNOFF PASS hau_finish`, and `SIGNOFF OPEN hau_top` on the two static drop rows alone, which stand open as a fault of the
command's model (below). With the release bars (`signoff run --release`) on the same checkout
and layouts, `SIGNOFF PASS hau_bank` and `SIGNOFF PASS hau_finish`, 29 checks each, none left
unrun. Every own check of `make checks` passes on the same layouts. The finish partition's
utilization is 64.45%, in the band of 63.0% to 64.5% (release 1.1: 65.035%). The RTL was frozen at
58322e1. Release 1.2 changes one file after the freeze, `rtl/hau_finish_delay.sv` (10f36ae), for
area: the carried fields store alternating polarity, and `make equivalence-frozen` proves the
finish partition equal to the frozen RTL's, register by register, 3,277 registers through an
inversion.

Closed:

- Specification, interface, bus plan with partition port budgets, review table (R1 to R15).
- Reference model, generated cases and the RTL of every level at full size; the testbench's 11
  runs pass at every level under the sign-off command, with mutants over the bars and 100%
  coverage. Every mutant survivor has its written argument in `runs/mutants.rst`: none can be told
  apart from the RTL at the top's ports.
- Synthesis, scan, floorplan, power grid, placement, clock trees, routing, ECO, GDS and hand-off
  views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of both modes) at every level, with
  no router marker; equivalence of the routed netlists with the RTL (the finish partition's through
  its placed netlist, since the routed one holds copies of clock gates), and of the finish
  partition with the frozen RTL's.
- `SIGNOFF PASS` at the bank and the finish partition, within the outline goals, also with the
  release bars (29 checks each, on b25e2b9).
- Own checks: flat timing of both levels in both modes at SS and FF, insertion and skew, hold
  cells (every level and the whole design), SLVT share, utilization, four-state simulation, scan
  shift, latencies, bus budgets with the top's 430 ps share on its own hops, and the static drop
  from bump to cell.
- Finish partition area (release 1.2, `runs/closure_1_2.rst`): carried fields without an
  inverter per bit, clock gates split into copies so that neighbouring stages share the tree, the
  scan enable tree built once on the routed database; 65.035% to 64.45%.
- The scan enable's slew at the top: the ECO's slew repairs now see `scan_en`, which both modes
  hold by case analysis (d532a17). The first candidate of release 1.2 (77880fa) failed the top's
  electrical check there, 327.3 ps against 320 ps.
- The top's flow budgets, one figure per partition pin from the bank's own sides, written by
  `make flow-budgets` and held to their derivation by check-flow-budget (b25e2b9).
- Release 1.3, the one-line invalidate as an ECO on release 1.2's routed bank (0c989a3,
  `runs/eco_1_3.rst`): no start cell moved, `SIGNOFF PASS hau_bank-eco` with [frozen] and its
  goals, also with the release bars; the top's whole run with the ECO'd bank open on the two drop
  rows alone; every own check passing on the ECO'd design; the ECO's netlist proved equal to the
  patched RTL.

Open (the drop rows stand in `signoff/pending` with their figures and causes):

- The sign-off command refuses a [frozen] start that equals the final layout, so the top's ECO
  table holds the netlist kinds against release 1.2's routed netlist, and `make eco-top-frozen`
  holds the layout kinds by comparing the DEFs.
- Top static drop: 3.81% on VDD and 3.87% on VSS against 2.0%, at the partitions' centre nodes,
  tried again in the release runs of release 1.2 and of release 1.3 (0c989a3, `hau_top-eco`, whose
  run the rows cover) with the same result. The sign-off command loads each partition
  as one sink per supply pin stripe at its centre column, and most of the drop lies on the last
  microns of pin and on the M8 that carries the lumped column (`runs/closure.rst`), so the rows
  start with `tool:`. The project's own check stands in: from the bumps to the worst cell of any
  partition, 2.03% VDD, 1.95% VSS, against 3%.
  The top was not run with the release bars, which allow nothing open.
- The finish partition's utilization, 64.45%, is 0.05 points under the band's upper end of 64.5%.
- The FIFO read select and the pipeline's `advance` keep their repair trees (124 um2 on 3fac466);
  a copy of their registers per data slice was not tried.
- The sign-off command's DRC ran on a sample of each die's windows (389 of 1,944 at the top) and
  does not judge the rules that stock blocks break too; its LVS traces metal and vias to the
  cells' pins, since the kit has no LVS deck, and extracts no device. The rest was not checked.

## Building and testing

The test command is `make ci` (run by `.ci/run`). It runs the sign-off command's function checks at
every level, coverage included, then the model and unit checks, the latency bench, and the flow at
full size: every level through detailed routing, GDS and its views, with `signoff run --early` at
every level, the floorplan and scan check (and its planted-fault test), the sign-off command's
macro, grid, routing, parasitics and slack checks on each routed level, where any miss that
`signoff/pending` does not list fails, and equivalence of the routed netlists with the RTL. CI at the stop
that landed 0c989a3 (release 1.3) passed in 3,692 s, and a CI trial of da5f21c on a clean checkout
with an empty HOME in 2,065 s; at the stop that landed release 1.2's files, in 2,220 s. `make checks` runs the project's own checks. `make signoff`
rebuilds every level to GDS, applies the ECO, and runs the sign-off command in full on release 1.3
(the ECO'd bank, the finish partition, the top with the ECO'd bank), then the own checks on that
design (`make eco-checks`). CI also runs the patched copy's function checks, the ECO with its
incremental route, the routed-layout checks of the ECO'd bank and the top around it, and the ECO's
proofs.

The project needs the installed `signoff` command (the project's sign-off), the team's synthesis,
layout, simulation and equivalence tools listed in `tools/README.rst`, OpenROAD, Verilator, Python 3,
and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`. `make model` and `make signoff` (through `make eco-model`) need Debian's rumur.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` own models of the kit's macros |
| `tb/` | testbench and latency bench |
| `model/` | reference model, case generator, Murphi models |
| `tests/` | generated cases, unit checks, planted faults |
| `constraints/` | SDC per level and mode |
| `flow/` | layout scripts per level |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `designs/` | design descriptions for the sign-off command |
| `eco/` | release 1.3's patches, ECO scripts and their make file |
| `runs/` | run table, records and pictures |
