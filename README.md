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

Layout figures come from the layouts of commit 77b0ddd, built by `make views` and byte-identical
to those of a CI trial of the same commit (`runs/signoff.rst`). Sign-off figures come from the whole
run of the bank, the incomplete whole run of the finish partition and the layout checks of the top
(`runs/signoff.rst`); own-check figures from `make checks` on those layouts. Nothing here is signed
off.

| target | specification | measured | run |
|---|---|---|---|
| spread hits | at least 666 per kcycle | 667 | bank whole run, bench `+test=workload` |
| gathered hits | at least 166 per kcycle | 167 | bank whole run, bench `+test=gathered` |
| intake port to far bank queue | at most 4 cycles | 3 | `make latency` at e99125d |
| fill port to far segment SRAM write | at most 5 cycles | 3 | `make latency` at e99125d |
| bank result register to finish input | at most 4 cycles | 2 | `make latency` at e99125d |
| bus latencies of the bus plan | as planned | all 21 as planned | `make latency` at e99125d |
| setup / hold, bank | 0 / 0 | -0.66 / +0.7 ps | bank whole run |
| setup / hold, finish | 0 / 0 | met / met | finish whole run (incomplete) |
| setup / hold, top | 0 / 0 | -3.0 / +1.9 ps | top layout checks, CI trial |
| flat timing, both levels | 0 / 0 | setup +9.6 ps SS, hold -8.7 ps FF | `make checks` |
| clock insertion from the corner pin | at most 650 ps | 570.0 ps SS | `make checks` |
| skew across both levels | at most 120 ps | 71.1 ps SS, 48.2 ps FF | `make checks` |
| hold buffers | under 7% of cell area | bank 1.89%, finish 3.01%, top 7.83% | `make checks` |
| SLVT share | at most 35% of cells | bank 17.6%, finish 13.3%, top 15.8% | `make checks` |
| utilization after routing | bank 62%, finish 64% | 61.8%, 65.7% | `make checks` |
| static IR drop, bank | 1.0% | 0.79% | bank whole run |
| power, bank workload | no limit | 89.2 mW | bank whole run |
| mutants, all / control | 26 of 30 / 14 of 20 | bank 96.7% / 100% | bank whole run, `runs/mutants.rst` |
| coverage, lines and branches | 90% | 100% at every level | whole runs |
| scan chains | at most 2,000 flops each | bank 873, finish 1,594, top 846; shift passes | `make checks` |
| DRC, LVS, bank | clean | clean | bank whole run |

## Status

RTL freeze: the RTL is frozen at commit 58322e1, the last commit that changed `rtl/`. The whole
runs and own checks of 77b0ddd call for no RTL change. From here on every RTL change needs a reason
from a report, a review or a failing test, given in its commit message.

Closed:

- Specification, interface, bus plan with partition port budgets, review table (R1 to R15).
- Reference model, generated cases, RTL of every level at full size; the testbench's 11 runs pass
  at every level under the sign-off command, with mutants and 100% coverage.
- Synthesis, scan, floorplan, power grid, placement, clock trees, routing, GDS and hand-off views
  at every level, with no router marker; equivalence of the routed netlists with the RTL.
- The bank's whole sign-off run, with only 0.66 ps of setup open.
- Own checks of insertion and skew, SLVT share, four-state simulation, scan shift and latencies.

Open (every miss stands in `signoff/pending` with its figure):

- Setup -0.66 ps in the bank and -3.0 ps at the top's `res_ready`.
- The finish partition's whole run was cut short by lack of memory, and the top's whole run has
  not completed on these layouts.
- Flat hold at FF -8.7 ps on the fill port, the top's hold buffers at 7.83% and the finish
  utilization at 65.7%.

## Building and testing

The test command is `make ci` (run by `.ci/run`). It runs the sign-off command's function checks at
every level, coverage included, then the model and unit checks, the latency bench, and the flow at
full size: every level through detailed routing, GDS and its views, with `signoff run --early` at
every level, the floorplan and scan check (and its planted-fault test), the sign-off command's
macro, grid, routing, parasitics and slack checks on each routed level, where any miss that
`signoff/pending` does not list fails, and equivalence of the routed netlists with the RTL. A CI
trial of 77b0ddd took 57 minutes. `make checks` runs the project's own checks; `make signoff`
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
