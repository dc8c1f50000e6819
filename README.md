# Dinajpur-HAU

Dinajpur-HAU is the curve and hair hit attribute unit of a GPU ray-tracing core. It takes up to two
curve hits per cycle from traversal, evaluates each hit's cubic segment by de Casteljau in one of four
bank partitions (each with its own segment and strand attribute caches, line requests to the L1 and
credit-based fills), rebuilds the hit point and normal in the finish partition, and returns a 336-bit
record per hit, out of order by tag. It is built in ASAP7 at 1.47 GHz (680 ps) as three levels:
`hau_bank` (one layout placed four times), `hau_finish` and `hau_top`.

![hau_top after routing](runs/hau_top_final.png)

The specification is `doc/plan.rst` with `doc/interface.rst`; the review table is
`doc/design_review.rst`, the bus plan `doc/bus_plan.rst` and the notes for chip integration
`doc/integration.rst`.

## Targets and results

Figures come from the layouts of commit 236257f: the bank and the finish partition are those of
85d348e (later commits leave their DEF unchanged and write the same GDS), the top that of 236257f,
all built by `make -j3 views THREADS=4`. Sign-off figures come from the whole run of each level on
those layouts, own-check figures from `make checks` on them (`runs/signoff.rst`).

| target | specification | measured | run |
|---|---|---|---|
| spread hits | at least 666 per kcycle | 667 | whole runs, bench `+test=workload` |
| gathered hits | at least 166 per kcycle | 167 | whole runs, bench `+test=gathered` |
| intake port to far bank queue | at most 4 cycles | 3 | `make latency` (RTL of 58322e1) |
| fill port to far segment SRAM write | at most 5 cycles | 3 | `make latency` |
| bank result register to finish input | at most 4 cycles | 2 | `make latency` |
| bus latencies of the bus plan | as planned | all 21 as planned | `make latency` |
| setup / hold, bank | 0 / 0 | +1.96 / +0.67 ps | bank whole run |
| setup / hold, finish | 0 / 0 | +11.5 / +2.6 ps | finish whole run |
| setup / hold, top (partitions by their views) | 0 / 0 | +5.3 / +3.9 ps | top whole run |
| flat timing, both levels | 0 / 0 | setup +12.8 ps SS, hold -0.3 ps FF | `make checks` |
| clock insertion from the corner pin | at most 650 ps | 587.2 ps SS, 403.8 ps FF | `make checks` |
| skew across both levels | at most 120 ps | 72.9 ps SS, 56.5 ps FF | `make checks` |
| hold buffers | under 7% of cell area | bank 1.89%, finish 3.03%, top 8.04% | `make checks` |
| SLVT share | at most 35% of cells | bank 17.6%, finish 15.1%, top 16.7% | `make checks` |
| utilization after routing | bank 62%, finish 64% | 61.8%, 65.8% | `make checks` |
| static IR drop | 1.0% a partition, 2.0% the top | bank 0.79%, finish 1.07%, top 3.81% (its own cells 1.26%) | whole runs |
| power, workload | no limit | bank 89.2 mW, finish 133.1 mW, whole design 506.3 mW | whole runs |
| mutants, all / control | 26 of 30 / 14 of 20 | bank 96.7% / 100%, finish 90% / 100%, top 100% / 85% | whole runs, `runs/mutants.rst` |
| coverage, lines and branches | 90% | 100% at every level | whole runs |
| scan chains | at most 2,000 flops each | bank 873, finish 1,594, top 846; shift passes | `make checks` |
| DRC, LVS | clean | clean at every level (DRC on a sample of windows, see Open) | whole runs |

## Status

RTL freeze: the RTL is frozen at commit 58322e1, the last commit that changed `rtl/`. The whole
runs and own checks since call for no RTL change. From here on every RTL change needs a reason
from a report, a review or a failing test, given in its commit message.

Closed:

- Specification, interface, bus plan with partition port budgets, review table (R1 to R15).
- Reference model, generated cases, RTL of every level at full size; the testbench's 11 runs pass
  at every level under the sign-off command, with mutants and 100% coverage.
- Synthesis, scan, floorplan, power grid, placement, clock trees, routing, GDS and hand-off views
  at every level, with no router marker; equivalence of the routed netlists with the RTL.
- `SIGNOFF PASS hau_bank`, whole run on the layout of 85d348e.
- Own checks of insertion and skew, SLVT share, four-state simulation, scan shift and latencies.

Open (every miss stands in `signoff/pending` with its figure):

- Finish partition: static drop 1.07% at a clock buffer beside the register files (limit 1.0%);
  `SIGNOFF OPEN hau_finish`, every other check passes. A trial with M5 straps every 2.7 um read
  0.51% and is not in the flow.
- Top: static drop 3.81% and 3.87% (limit 2.0%), at the partitions' centre nodes, where the IR run
  draws each partition's whole power; the top's own cells read 1.26% and 1.15%.
  `SIGNOFF FAIL hau_top`: 27 checks pass, ir failed (the run came before its rows were listed in
  `signoff/pending` and has not been repeated) and levels stands open on the finish partition's
  open run.
- Flat hold at FF -0.3 ps at one endpoint (res_ready into the finish partition's result
  registers), the top's hold buffers at 8.04% of its cell area (mostly on the fill and intake port
  paths) and the finish utilization at 65.8%.
- Mutant survivors without a test: the finish adder's exact-zero test (survivor 11) and the top's
  survivors listed in `runs/mutants.rst`.
- The sign-off command's DRC ran on a sample of each die's windows (68 of 336 at the bank, 389 of
  1,944 at the top) and does not judge the rules that stock blocks break too (12 at the bank, 17 at
  the top); the other windows and those rules were not checked.

## Building and testing

The test command is `make ci` (run by `.ci/run`). It runs the sign-off command's function checks at
every level, coverage included, then the model and unit checks, the latency bench, and the flow at
full size: every level through detailed routing, GDS and its views, with `signoff run --early` at
every level, the floorplan and scan check (and its planted-fault test), the sign-off command's
macro, grid, routing, parasitics and slack checks on each routed level, where any miss that
`signoff/pending` does not list fails, and equivalence of the routed netlists with the RTL. A CI
trial of 77b0ddd took 57 minutes; CI of 6cd0007 took 45 minutes. `make checks` runs the project's own checks; `make signoff`
rebuilds every level to GDS and runs the sign-off command in full, then the own checks.

The project needs the installed `signoff` command (the project's sign-off), the team's synthesis,
layout, simulation and equivalence tools listed in `tools/README.rst`, OpenROAD, Verilator, Python 3,
and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`. `make model` needs Debian's rumur.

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
| `runs/` | run table, records and pictures |
