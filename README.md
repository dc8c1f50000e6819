# Dinajpur-HAU

Dinajpur-HAU is the curve and hair hit attribute unit of a GPU ray-tracing core. It takes up to two
curve hits per cycle from traversal, evaluates each hit's cubic segment by de Casteljau in one of four
bank partitions (each with its own segment and strand attribute caches, line requests to the L1 and
credit-based fills), rebuilds the hit point and normal in the finish partition, and returns a 336-bit
record per hit, out of order by tag. It is built in ASAP7 at 1.47 GHz (680 ps) as three levels:
`hau_bank` (one layout placed four times), `hau_finish` and `hau_top`.

![hau_top after placement](runs/hau_top_place.png)

The specification is `doc/plan.rst` with `doc/interface.rst`; the review table is
`doc/design_review.rst`, the bus plan `doc/bus_plan.rst` and the notes for chip integration
`doc/integration.rst`.

## Targets and results

Figures come from commit 74a4951 (placement) and 80cc4fe (testbench) unless a row says otherwise;
the run records are in `runs/`. Nothing here is signed off yet.

| target | specification | measured | run |
|---|---|---|---|
| spread hits | at least 666 per kcycle | 667 | bench `+test=workload` |
| gathered hits | at least 166 per kcycle | 167 | bench `+test=gathered` |
| intake port to far bank queue | at most 4 cycles | 3 | `make latency` |
| fill port to far segment SRAM write | at most 5 cycles | 3 | `make latency` |
| bank result register to finish input | at most 4 cycles | 2 | `make latency` |
| bank cells (LERP_LANES = 4) | about 58,000 | 48,853 synthesized, 55,715 placed | `runs/sizing.rst` |
| finish cells | about 70,000 | 73,530 synthesized, 79,534 placed | `runs/sizing.rst` |
| top cells of its own | about 30,000 | 15,792 synthesized, 21,305 placed | `runs/sizing.rst` |
| placed setup slack at SS, bank | no worse than -34 ps | -53.2 ps | `runs/placement.rst` |
| placed setup slack at SS, finish | no worse than -34 ps | +33.7 ps | `runs/placement.rst` |
| placed setup slack at SS, top | no worse than -34 ps | +17.6 ps | `runs/placement.rst` |
| utilization, bank / finish | 62% / 64% | 60.2% / 63.5% placed | `runs/placement.rst` |
| SLVT share | at most 35% of cells | 13.7% bank, 10.8% finish, 2.0% top (placed) | `runs/sizing.rst` |
| scan chains | at most 2,000 flops each | 822 bank, 1,414 finish, 846 top | `make check-floorplan` |
| clock insertion, skew, hold buffers, IR drop, DRC, LVS | see the limits | not run yet | |

## Status

Closed:

- Specification, interface, bus plan with partition port budgets, review table (R1 to R15).
- Murphi models of the line protocol and the bank pipeline (`make model`, outside CI).
- Reference model and generated cases; RTL of every level at full size; the testbench passes all
  nine runs at every level under the sign-off command (`signoff run --only lock,design,bench`).
- Synthesis, floorplan, power grid, scan and placement at every level; equivalence of the placed
  netlists with the RTL; the floorplan and scan check.

Open (each miss is listed in `signoff/pending`):

- Mutants: the bank and finish partitions do not yet reach the bar over all modules.
- Placed setup slack of the bank is 19 ps beyond the -34 ps target (RTL paths named in
  `runs/placement.rst`).
- Clock trees, routing, GDS, hand-off views, the full sign-off runs, coverage and the project's own
  scripts (flat timing, insertion and skew, hold buffers, four-state and scan-shift simulation).
- RTL freeze is not declared.

## Building and testing

The test command is `make ci` (run by `.ci/run`). It runs the sign-off command's function checks at
every level (`signoff run signoff/LEVEL.toml --only lock,design,bench,mutants`), the model and unit
checks, the latency bench, and the flow at full size through placement with
`signoff run --early`, the floorplan and scan check (and its planted-fault test) and equivalence of
the placed netlists with the RTL.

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
