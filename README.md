# carmine-btb

carmine-btb is the branch target buffer of an application core. It answers two
64-byte fetch-block lookups per cycle from 4,096 branches held in eight
256x128 SRAM banks, learns from the branch unit through a 16-entry write buffer
that uses the banks' idle cycles, and predicts one request ahead from a
32-entry L0 in flip-flops. It is one flat block in ASAP7, timed at 933 MHz
(1.071 ns) at the slow corner (SS, 0.63 V, 100 C) with 5 % OCV. This
repository holds the base revision, which ignores the context fields.

![Final layout of run r06](doc/layout.png)

The banks stand along the south edge as four face-to-face pairs with their read
data toward the north. The write buffer sits at the centre gap next to the
training pins, and the lookup pipeline, crossbar, compare stage and L0 fill the
north band under the lookup and prediction pins. The keep-out of the thermal
sensor lies in the east half of the north band.

## Targets and results

Layout runs are recorded in `runs/`. Sign-off figures come from the whole
`signoff` run on the final layout of run r06 (commit 937e568, RTL as of
5b30072); figures that rest on the SRAM's typical-only view are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, func | slack >= 0 at 1.071 ns | +61 ps | sign-off, r06 |
| Hold at SS, TT, FF, func | slack >= 0 | +15, +12, +6.5 ps | sign-off, r06 |
| Hold at SS, TT, FF, shift (100 MHz) | slack >= 0 | +15, +12, +6.5 ps | sign-off, r06 |
| Port budgets (450, 430, 590 ps; ring 4.5 ns) | as constrained | met | sign-off sdc and slack, r06 |
| Clock slew at TT | <= 60 ps | 33.7 ps | sign-off clocks, r06 |
| Port-register skew, core_clk | <= 53.6 ps | 22.2 ps | sign-off clocks, r06 |
| Static IR drop per rail at SS | <= 3 % | 1.30 % VDD, 0.86 % VSS | sign-off ir, r06 (estimate) |
| Power, sustained workload | none | 63.6 mW | sign-off power, r06 (estimate) |
| Sustained lookups per cycle | >= 1.8 | 2.000 | bench run `test=workload` |
| Lookup latency, conflict-free | <= 6 cycles | 5 cycles | every bench run, each request |
| Utilization, base (final) | about 44 % (48 %) | 43.1 % routed | r06 |
| SLVT share | <= 25 % of cells | 2.71 % | `make vt-share`, r06 |
| Synthesized cells | planned 46,000, at most 69,000 | 46,081 | sign-off size, r06 |
| Lines and branches covered | >= 90 % | 100 %, 100 % | sign-off coverage |
| Mutants caught, all and control | >= 85 %, >= 70 % | 93.3 %, 90 % | sign-off mutants |
| Router DRC, DRC, LVS | none | 0, 0, clean | sign-off, r06 |
| Signals on M1 to M7 only | M8 and M9 power | met | sign-off routing, r06 |

## Status

The RTL is frozen at commit 5b30072. From here on an RTL change needs a reason
from a report, a review finding or a failing test. The outline is 245.106 x
154.98 um (die) and 240.786 x 150.66 um (core), sized from the placed cell area
of the first netlist at 48 % with the final revision's 8 % more logic and
1.6:1; the base measures 43.1 % routed. `make base-floorplan` saves the outline,
pins, banks, keep-out, taps and grid that the final revision starts from.

The base revision is signed off: the whole sign-off run r07 on the final
layout of r06 ended in SIGNOFF PASS and wrote `runs/signoff.csv`
(`runs/r07_signoff_record.rst`). DRC ran on 80 of the die's 400 windows, and
figures through the SRAMs rest on their typical view. The final revision
(context isolation) is not built, so the comparison of the two placed databases
has not been made.

## Using it

The test command, which the continuous integration runs, is

    make ci

It runs the sign-off command's design, bench, coverage and mutant checks,
synthesis, the layout through global placement, equivalence of the placed
netlist to the RTL, the early sign-off on the placed layout and the floorplan
check (about 15 minutes). `make` builds through placement, `make gds` through
the final layout and GDS, `make signoff` runs the whole sign-off and the own
checks of `doc/checks.rst` (about an hour), and `make model` runs the Murphi
protocol models (outside CI; it needs the Debian package `rumur`).

You need the installed `signoff` command, which is the project's sign-off, the
ASAP7 platform under `$FLOW_HOME`, Verilator, Yosys, OpenROAD and KLayout, and
the synthesis, layout, simulation and equivalence tools named in `tools/`,
whose README gives their versions and the step each runs.

## Documents

| Document | Content |
|---|---|
| `doc/interface.rst` | ports, registers and behaviour, cycle by cycle |
| `doc/plan.rst` | pipeline, units, floorplan, clocking, power and budgets |
| `doc/integration.rst` | pins, clocks, resets and views for chip integration |
| `doc/design_review.rst` | review findings with their fixes and tests |
| `doc/models.rst` | the Murphi models of the replay and write-buffer rules |
| `doc/verification.rst` | testbench runs and what each covers |
| `doc/checks.rst` | the project's own checks beside the sign-off command |
| `flow/README.rst` | the layout stages and their settings |
| `runs/README.rst` | the table of layout runs |
