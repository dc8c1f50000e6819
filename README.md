# Dinajpur-HAU

Dinajpur-HAU is the curve and hair hit attribute unit of a GPU ray-tracing core. It takes up to two
curve hits per cycle from traversal, evaluates each hit's cubic segment by de Casteljau in one of four
bank partitions (each with its own segment and strand attribute caches, line requests to the L1 and
credit-based fills), rebuilds the hit point and normal in the finish partition, and returns a 336-bit
record per hit, out of order by tag. It is built in ASAP7 at 1.47 GHz (680 ps) as three levels:
`hau_bank` (one layout placed four times), `hau_finish` and `hau_top`.

![hau_top after routing](runs/hau_top_route.png)

The specification is `doc/plan.rst` with `doc/interface.rst`; the review table is
`doc/design_review.rst`, the bus plan `doc/bus_plan.rst` and the notes for chip integration
`doc/integration.rst`.

## Targets and results

Flow figures come from a CI run (`make ci`, clean clone) of commit 9b44741; bench, mutant and coverage
figures from the sign-off command at 58322e1 and that CI run; routed figures are the flow's own
extraction, and rows marked "earlier layout" come from the layouts of 58b04d0. Records are in `runs/`. Nothing here is signed off.

| target | specification | measured | run |
|---|---|---|---|
| spread hits | at least 666 per kcycle | 667 (667 at seeds 1 to 12) | bench `+test=workload`, `runs/mutants.rst` |
| gathered hits | at least 166 per kcycle | 167 | bench `+test=gathered` |
| intake port to far bank queue | at most 4 cycles | 3 | `make latency` |
| fill port to far segment SRAM write | at most 5 cycles | 3 | `make latency` |
| bank result register to finish input | at most 4 cycles | 2 | `make latency` |
| bank cells (LERP_LANES = 4) | about 58,000 | 49,916 synthesized | `runs/sizing.rst` |
| finish cells | about 70,000 | 82,649 synthesized | `runs/sizing.rst` |
| top cells of its own | about 30,000 | 15,773 synthesized | `runs/sizing.rst` |
| placed setup slack at SS, bank | no worse than -34 ps | +33.8 ps | `runs/placement.rst` |
| placed setup slack at SS, finish | no worse than -34 ps | -17.9 ps | `runs/placement.rst` |
| placed setup slack at SS, top | no worse than -34 ps | +38.6 ps | `runs/placement.rst` |
| utilization at placement, bank / finish | 62% / 64% | 60.6% / 62.9% | `make check-floorplan` |
| routed setup / hold at SS / FF, bank | 0 / 0 | +1.4 / +8.3 ps | `make views`, `runs/placement.rst` |
| routed setup / hold at SS / FF, finish | 0 / 0 | -12.1 / +8.1 ps | `runs/placement.rst` |
| mutants, all / control | 26 of 30 / 14 of 20 | bank 28 / 20, finish 27 / 20, top 29 / 17 | `runs/mutants.rst` |
| coverage, lines and branches | 90% | 100% at every level | `runs/mutants.rst` |
| scan chains | at most 2,000 flops each | bank 885, finish 1,491, top 846 | `make checks` |
| clock insertion from the corner pin | at most 650 ps | 580.9 ps (earlier layout) | `runs/routing.rst` |
| skew across both levels | at most 120 ps | 191.5 ps at SS (earlier layout) | `runs/routing.rst` |
| hold buffers | under 7% of cell area | bank 9.3%, finish 11.2% (earlier layout) | `make checks` |
| SLVT share | at most 35% of cells | 13.3% bank, 9.8% finish | `make checks` |
| IR drop, DRC, LVS, whole sign-off | see the limits | partial runs only | `runs/routing.rst` |

## Status

Closed:

- Specification, interface, bus plan with partition port budgets, review table (R1 to R15).
- Murphi models of the line protocol and the bank pipeline (`make model`, outside CI).
- Reference model and generated cases; RTL of every level at full size; the testbench passes all
  ten runs at every level under the sign-off command, with mutants and 100% coverage.
- Synthesis, floorplan, power grid, scan and placement at every level within the placed timing
  target; equivalence of the placed netlists with the RTL; the floorplan and scan check.
- The project's own checks (flat timing, insertion and skew, hold buffers, SLVT and utilization,
  four-state and scan-shift simulation, latencies), each shown to fail on a planted input.

Open (the sign-off command's misses and the own checks' misses are listed in `signoff/pending`):

- Every level has been routed to GDS with no router marker on an earlier RTL; the whole sign-off
  runs are partial and fail on slack, IR drop in the finish partition, hold-buffer area and
  cross-level skew (`runs/routing.rst`). CI runs the flow through placement of the top; `make views`
  and `make signoff` take every level further.
- RTL freeze is not declared.

## Building and testing

The test command is `make ci` (run by `.ci/run`). It runs the sign-off command's function checks at
every level (`signoff run signoff/LEVEL.toml --only lock,design,bench,mutants`), then the model and
unit checks, the latency bench, and the flow at full size: both partitions through routing and
their views, the top through placement on them, with `signoff run --early` at every level, the
floorplan and scan check (and its planted-fault test) and equivalence of the placed netlists with
the RTL. `make checks` runs the project's own checks; `make signoff` rebuilds every level to GDS
and runs the sign-off command in full.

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
