# fawn-attr: point cloud attribute decoder

`attr_decoder` reconstructs the colors of MPEG G-PCC point cloud slices with
the predicting transform, for an XR headset processor, between its geometry
and entropy decoders. It builds the levels of detail from a slice's geometry
(up to 2,048 points), finds each point's three nearest earlier neighbors with
eight distance lanes, predicts its color by inverse squared distance or by
the coded predictor index, adds the residual and sends the 10-bit color out.
It is one flat block in ASAP7 at 1.0 GHz with eleven SRAM macros, about
40,000 synthesized cells (47,000 placed) and staggered-clock scan in four
groups of four chains.

![Routed layout, run 05](doc/images/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports, registers and
protocols are in [doc/interface.rst](doc/interface.rst), the design review
is in [doc/design_review.rst](doc/design_review.rst) and the verification in
[doc/verification.rst](doc/verification.rst). Runs are recorded in
[runs/](runs/README.rst).
The integration notes are in [doc/integration.rst](doc/integration.rst).

## Status

The RTL is frozen at commit `45177d9` with a 213.84 x 167.94 um die
(35,912 um2). Run 05 (`make signoff` from an empty build folder at commit
`16b42bb`, sign-off configuration of commit `9dbd018`, record in
`runs/run05_signoff.rst`) gave **SIGNOFF PASS** in the dense `func`
variant with 29 checks passed, the shift variant's power and IR passed,
and every one of the project's own scripts passed. The block is signed
off at that run. Figures come from run 05.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Core clock | 1.0 GHz at SS | setup +18.9 ps in func at SS | sign-off `slack` |
| Test clock | 200 MHz, shift and capture | setup +2.35 ns at SS | sign-off `slack` |
| Hold | met at SS and FF in every mode | +6.6 ps (shift, capture), +9.0 ps (func) at FF | sign-off `slack` |
| Prediction rate | 4 cycles a point at 8 lanes | 4.000 (`point_cycles`); a whole slice 11,328 cycles | sign-off `bench`, `test=workload` |
| Fixed loop | color to dependent prediction within 4 cycles | 4.000 cycles a point on the chain case | sign-off `bench`, `test=chain` |
| Lanes | 6 to 8 | 8 | sign-off `goals` |
| Utilization | 53% | 53% at the floorplan; 54.48% final (1.5 points allowed) | floorplan check, `make targets` |
| Aspect | at most 1.3, long edge north | 1.28 (209.52 x 163.62 um core) | floorplan check |
| Pins | streams north in order, the rest south | met | floorplan check |
| Routing layers | signals M1 to M7, M8 and M9 power | met | sign-off `routing` |
| DRC, LVS | clean | 0 router violations; `drc` and `lvs` pass | sign-off |
| Static IR drop | 2.4% per rail at the workload (3% at 1.25x), both workloads | 0.99% (6.23 mV) dense func; 0.58% (3.66 mV) random-data shift | sign-off `ir`, both variants |
| SLVT share | at most 28% of cells | 8.44% | `make targets` |
| Clock skew | 80 ps, core and each shift group | 64.7 ps core; groups 64.7, 24.4, 57.9, 22.9 ps (SS) | `make targets` |
| Hold buffers | under 8% of cell area | 2.79% (3,066 buffers, 203 um2) | `make targets` |
| Scan | 16 chains in 4 groups within 5%, one group an edge | 542 to 548 flops; shift simulation passes from all 4 counter states | `make scan_check_routed`, `make scan_sim_routed` |
| Reset | no control output unknown after reset | 0 unknown, RTL and netlist | `make reset_xsim reset_xsim_netlist` |
| Function | bench, coverage, mutants | 9 runs pass, also in four states; 100% lines and branches; 26/30 and 18/20 mutants | sign-off; `make bench-4state` |
| Equivalence | netlist equal to the RTL | placed netlist proved; sign-off `equiv` and `rtl` pass on the final netlist | `make equiv`, sign-off |

Power and IR figures rest on the requirements' SRAM power estimates and the
macros' typical-only view, and the SRAM paths' timing on that view too, so
they are estimates.

Still open, and listed where they are measured: the narrowest margins are
hold at +6.6 ps at FF in shift and capture, setup at +18.9 ps, and group
0's skew at 64.7 ps of the 80 allowed. Six mutant survivors are argued
unobservable in [doc/verification.rst](doc/verification.rst), by reasoning
and not by a proof. Sign-off's `rtl` check compares 383 of its 27,367
points on random cycles only, and the equivalence run treats the four group
clocks as one in functional mode, as tools/README.rst explains.

## Use

You need the machine's `signoff` command, Verilator, Python 3, make, and
the synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), with the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, sign-off's lock, design, bench, coverage and mutants, the flow through global placement with its checks, the chain check, equivalence, and `signoff run --early` |
| `make bench` | Every bench run in Verilator; `make bench-4state` in the four-state simulator |
| `make cases` | Writes the bench's cases from the reference model |
| `make layout` | Synthesis to the routed, ECO-checked GDS in `build/flow/final.gds` |
| `make views` | Hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make signoff` | The layout, the whole sign-off in the dense variant, the shift variant's power and IR, and the project's own checks (targets, chains, shift simulation, four-state runs) |

Build results go to `build/`, which you can make a link to a scratch
folder.
