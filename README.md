# fawn-attr: point cloud attribute decoder

**Release 1.2** (run 08, release commit `f8fcf32`; sign-off configuration
files of commit `c6abec6`, with the shift power window of `5ad11f3`, the
bench list of `49ed07b` and the recorded figures of `b022a89`): signed off
in both speed grades, LPDDR5X-8000 and LPDDR5X-8533, with 82 clusters of
spare cells and a metal-programmable revision register. What remains open
is listed under Status.

`attr_decoder` reconstructs the colors of MPEG G-PCC point cloud slices with
the predicting transform, for an XR headset processor, between its geometry
and entropy decoders. It builds the levels of detail from a slice's geometry
(up to 2,048 points), finds each point's three nearest earlier neighbors with
eight distance lanes, predicts its color by inverse squared distance or by
the coded predictor index, adds the residual and sends the 10-bit color out.
It is one flat block in ASAP7 with eleven SRAM macros, about 40,000
synthesized cells (47,000 placed) and staggered-clock scan in four groups of
four chains. One layout serves both speed grades of the processor's LPDDR5X
memory, whose CK is the core clock: 1.0 GHz (LPDDR5X-8000) and 1066.7 MHz
(LPDDR5X-8533).

![Routed layout, run 08](doc/images/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports, registers and
protocols are in [doc/interface.rst](doc/interface.rst), the design review
is in [doc/design_review.rst](doc/design_review.rst), the verification in
[doc/verification.rst](doc/verification.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst). Runs are recorded in
[runs/](runs/README.rst). The tools that each step needs are listed in
[tools/README.rst](tools/README.rst).

## Status

Release 1.2 is run 08. A clean checkout with an empty build folder ran
`make signoff GRADE=8533 SIGNOFF_ARGS=--release` and `make signoff
GRADE=8000 SIGNOFF_ARGS=--release` at commit `b022a89`, then moved to the
release commit `f8fcf32` (later commits change only checks that these
targets read after the layout, tools notes and documents, so nothing was
rebuilt) and ran the spare check again. `make views` and `make reports`
ran in the same clone. Each grade
gave **SIGNOFF PASS** under `--release` in the dense `func` variant with
nothing pending, the shift variant's power and IR passed in both grades,
and every one of the project's own checks passed in both. CI (`make ci`)
passed on a clean clone of `f8fcf32`. The record is
`runs/run08_release_1_2.rst`, and every figure below comes from run 08.
Release 1.1 (run 07) is superseded.

The outline is the one frozen at release 1.0, a 213.84 x 167.94 um die
(35,912 um2). The layout is built with the 8533 grade's constraints, and the
8000 grade signs off the same GDS. Its base layers are recorded by their
checksums in `runs/base_layers.sha256`, and `make layout` followed by `make
base_check` rebuilds them byte for byte, as the start of a metal-only fix.

| Target | Requirement | LPDDR5X-8000 (1.0 ns) | LPDDR5X-8533 (0.9375 ns) | Source |
|---|---|---|---|---|
| Core clock | setup met at SS | +77.4 ps | +14.9 ps | sign-off `slack` |
| Test clock | 200 MHz, shift and capture | +2.30 ns | +2.30 ns | sign-off `slack` |
| Hold | met at FF in every mode | +9.9 ps (func, shift, capture) | +9.9 ps (func, shift, capture) | sign-off `slack`, `make hold_margin` |
| Prediction rate | 4 cycles a point at 8 lanes | 4.000; a whole slice 11,328 cycles | the same | sign-off `bench` |
| Fixed loop | color to dependent prediction within 4 cycles | 4.000 cycles a point on the chain case | the same | sign-off `bench` |
| Lanes | 6 to 8 | 8 | 8 | sign-off `goals` |
| Outline | fixed at RTL freeze, 53% utilization | die 35,912 um2; 54.514% final (54.837% allowed: 54.5% and the spare and revision cells' 0.337%) | the same layout | sign-off `goals`, `make targets` |
| Aspect | at most 1.3, long edge north | 1.28 (209.52 x 163.62 um core) | the same | floorplan check |
| Pins | streams north in order, the rest south | met | met | floorplan check |
| Routing layers | signals M1 to M7, M8 and M9 power | met | met | sign-off `routing` |
| DRC, LVS | clean | `drc` and `lvs` pass | `drc` and `lvs` pass | sign-off |
| Static IR drop, dense func | 2.4% per rail at the workload (3% at 1.25x) | 0.95% (5.96 mV) | 1.01% (6.35 mV) | sign-off `ir` |
| Static IR drop, random-data shift | the same | 0.10% (0.65 mV) | 0.10% (0.65 mV) | sign-off `ir`, shift variant |
| Power, dense func and shift | estimate | 38.9 mW and 3.66 mW | 41.5 mW and 3.66 mW | sign-off `power` |
| SLVT share | at most 28% of cells | 7.39% (3,468 of 46,901) | the same layout | `make targets` |
| Clock skew | 80 ps, core and each shift group | 34.5 ps core; groups 31.9, 23.9, 27.7, 25.2 ps (SS) | the same layout | `make targets` |
| Hold buffers | under 8% of cell area | 1.68% (1,923 buffers, 122.5 um2) | the same layout | `make targets` |
| Scan | 16 chains in 4 groups within 5%, one group an edge | 542 to 548 flops; shift simulation passes from all 4 counter states | the same layout | `make scan_check_routed`, `make scan_sim_routed` |
| Reset | no control output unknown after reset | 0 unknown, RTL and netlist | the same | `make reset_xsim reset_xsim_netlist` |
| Function | bench, coverage, mutants | 10 runs pass, also in four states; 100% lines and branches; 26/30 and 18/20 mutants | the same | sign-off; `make bench-4state` |
| Equivalence | netlist equal to the RTL | placed netlist proved; sign-off `equiv` and `rtl` pass on the final netlist | the same | `make equiv`, sign-off |
| Spare cells | about 1 to 2% of cell area, where the logic is | 82 clusters, 984 cells (12 a cluster), 114.8 um2 or 1.57% of cell area; every synthesized cell within 18.0 um of a cluster (20 um allowed) | the same layout | `make spares` |
| Revision | `REVISION` reads base-layer and metal revision | 0x0000_0100 (base 1, metal 0), after both resets, during and after a slice; writes ignored | the same | sign-off `bench`, `make spares` |

Power and IR figures rest on the requirements' SRAM power estimates (scaled
by the clock ratio in the 8533 grade) and on the macros' typical-only view,
and the SRAM paths' timing on that view too, so they are estimates. The
shift workload is now averaged over its 300 shift cycles alone, without
the functional slices around them, which had given release 1.1's 9.9 and
10.3 mW. The threshold mix adds 0.196 mW of leakage at SS against the same
cells at RVT (`make leakage`). A picture of the spare clusters (red) and the
revision cells (blue) is `doc/images/spares.png`.

The hand-off views and reports are built, not committed:

| Command | Writes |
|---|---|
| `make views` | `build/views`: GDS, netlist, abstract (LEF), SPEF at SS and FF, Liberty for each mode and corner (`func` for the 8000 grade, `func_8533` for the 8533 grade, `shift`, `capture`), an SDC for each mode, the board environment that the integrator replaces, and the scan chains as JSON and text |
| `make reports GRADE=...` | `build/reports/GRADE`: each mode's setup at SS and hold at FF with the ten worst endpoints, clock arrival and skew by domain and group, the worst static drop per rail with a drop map for both workloads, and the workloads' power beside the threshold mix's leakage |
| `make views_readback` | `build/views/readback`: every port's setup and hold slack of the functional views of both grades in a one-instance wrapper, against flat timing of the block |
| `make leakage` | `build/targets/leakage.txt`: the standard cells' leakage at SS as built and with every selectable cell at RVT |
| `make spares` | The spare and revision cells of the final layout against the placement stage's plan, with their share and distances; `make spares_test` shows that it fails on bad layouts |
| `make base_check` | After `make layout`: the final DEF, netlist and GDS against the release's checksums in `runs/base_layers.sha256` |

Still open: no metal-only fix has been made on these base layers yet, so
the spare cells are judged by their own check and the design review
(items 30 to 39 of [doc/design_review.rst](doc/design_review.rst)), not by a
fix. The distance bound covers a fix of one gate, and a fix on a path with
less slack than its wire must choose its spares by that slack. The views
cannot match flat timing at every port. Their lumped pin capacitance moves
the scan inputs with the longest nets by up to 4.7 ps and the `cfg_clk`
ports by up to 2.6 ps, and they read `rst_n`, whose bound ignores clock
latency, 350 ps better than flat timing at SS. Both are listed with their
causes in `flow/readback_known.txt` and in the integration notes. On this
release's views `make views_readback` fails at SS: `scan_in[4]` is 7.6 ps
(setup) and 7.4 ps (hold) from flat timing and `scan_out[8]` 2.1 ps
(hold), beyond the listed bounds, and the cause is not yet analysed. Of the
six mutant survivors in [doc/verification.rst](doc/verification.rst),
three are proved unobservable (`loop_half_q`, and the two reset survivors
together with the weight unit's valid rule, `make mutant-proofs`), and
three are argued by reasoning. Sign-off's `rtl` check compares 622 of its
27,367 points on random cycles only, and the equivalence run treats the
four group clocks as one in functional mode, as tools/README.rst explains.
The final utilization (54.514%) is 0.32 points under its allowance
(54.837%).

## Use

You need the machine's `signoff` command, Verilator, Python 3, make, and
the synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), with the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, the view read-back comparison's bad-table test, sign-off's lock, design, bench, coverage and mutants, the flow through global placement with its checks, the spare check and its bad-layout test, the chain check, equivalence and its fault test, and `signoff run --early` for both grades |
| `make bench` | Every bench run in Verilator; `make bench-4state` in the four-state simulator |
| `make mutant-proofs` | Proofs that three mutant survivors change no port, each with a control that must be refuted (about six minutes) |
| `make cases` | Writes the bench's cases from the reference model |
| `make layout` | Synthesis to the routed, ECO-checked GDS in `build/flow/final.gds` |
| `make views` | Hand-off views: GDS, LEF, Liberty per mode and corner, netlist, SPEF, SDC per mode, scan chains |
| `make reports GRADE=...` | Per-mode timing, IR and power reports of the grade from the final database and its sign-off runs |
| `make views_readback` | After `make views`: the abstract and the functional Liberty of both speed grades at SS and FF in a one-instance wrapper, each port's setup and hold slack against flat timing of the routed block (2 ps allowed, or a listed cause within its bound in `flow/readback_known.txt`), in `build/views/readback`; `make views_readback_test` shows that the comparison fails on bad tables |
| `make signoff GRADE=8000` or `GRADE=8533` | The layout, the grade's whole sign-off in the dense variant, the shift variant's power and IR, and the project's own checks for the grade (targets, hold margin, chains, shift simulation, four-state runs, equivalence); `SIGNOFF_ARGS=--release` for a release, or `SIGNOFF_ARGS=--record` in a run of its own to renew `runs/signoff.csv`. The default grade is 8000 |

Build results go to `build/`, which you can make a link to a scratch
folder.
