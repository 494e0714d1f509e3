# fawn-attr: point cloud attribute decoder

**Release 1.1** (run 07, release commit `c99f709`, sign-off configurations
of commit `c6abec6`): signed off in both speed grades, LPDDR5X-8000 and
LPDDR5X-8533. What remains open is listed under Status.

`attr_decoder` reconstructs the colors of MPEG G-PCC point cloud slices with
the predicting transform, for an XR headset processor, between its geometry
and entropy decoders. It builds the levels of detail from a slice's geometry
(up to 2,048 points), finds each point's three nearest earlier neighbors with
eight distance lanes, predicts its color by inverse squared distance or by
the coded predictor index, adds the residual and sends the 10-bit color out.
It is one flat block in ASAP7 with eleven SRAM macros, about 41,000
synthesized cells (47,000 placed) and staggered-clock scan in four groups of
four chains. One layout serves both speed grades of the processor's LPDDR5X
memory, whose CK is the core clock: 1.0 GHz (LPDDR5X-8000) and 1066.7 MHz
(LPDDR5X-8533).

![Routed layout, run 07](doc/images/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports, registers and
protocols are in [doc/interface.rst](doc/interface.rst), the design review
is in [doc/design_review.rst](doc/design_review.rst), the verification in
[doc/verification.rst](doc/verification.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst). Runs are recorded in
[runs/](runs/README.rst). The tools that each step needs are listed in
[tools/README.rst](tools/README.rst).

## Status

Release 1.1 is run 07, at release commit `c99f709`. A clean checkout with an
empty build folder ran `make signoff GRADE=8533 SIGNOFF_ARGS=--release` at
commit `cd8877e`, and the same checkout, moved to `c99f709`, ran `make signoff
GRADE=8000 SIGNOFF_ARGS=--release` and `make views reports`. The two commits
differ only in `tools/equiv_fault.py` and `tools/README.rst`, which none of
these targets reads, so nothing was rebuilt. Each grade gave **SIGNOFF PASS**
under `--release` in the dense `func` variant with nothing pending, the shift
variant's power and IR passed in both grades, and every one of the project's
own checks passed in both. The sign-off configurations are
`signoff/attr_decoder.toml` (8000 grade) and `signoff/attr_decoder_8533.toml`
(8533 grade), unchanged since commit `c6abec6`. CI (`make ci`) passed on a
clean clone of `c99f709`. The record is `runs/run07_grade_8533.rst`, and every
figure below comes from run 07. Release 1.0 (run 06, 1.0 GHz only) is
superseded.

The outline is the one frozen at release 1.0, a 213.84 x 167.94 um die
(35,912 um2). The layout is built with the 8533 grade's constraints, and the
8000 grade signs off the same GDS.

| Target | Requirement | LPDDR5X-8000 (1.0 ns) | LPDDR5X-8533 (0.9375 ns) | Source |
|---|---|---|---|---|
| Core clock | setup met at SS | +78.0 ps | +15.5 ps | sign-off `slack` |
| Test clock | 200 MHz, shift and capture | +2.17 ns | +2.17 ns | sign-off `slack` |
| Hold | met at FF in every mode | +10.1 ps (func, shift, capture) | +10.1 ps (func, shift, capture) | sign-off `slack`, `make hold_margin` |
| Prediction rate | 4 cycles a point at 8 lanes | 4.000; a whole slice 11,328 cycles | the same | sign-off `bench` |
| Fixed loop | color to dependent prediction within 4 cycles | 4.000 cycles a point on the chain case | the same | sign-off `bench` |
| Lanes | 6 to 8 | 8 | 8 | sign-off `goals` |
| Outline | fixed at RTL freeze, 53% utilization | die 35,912 um2; 54.497% final (54.5% allowed) | the same layout | sign-off `goals`, `make targets` |
| Aspect | at most 1.3, long edge north | 1.28 (209.52 x 163.62 um core) | the same | floorplan check |
| Pins | streams north in order, the rest south | met | met | floorplan check |
| Routing layers | signals M1 to M7, M8 and M9 power | met | met | sign-off `routing` |
| DRC, LVS | clean | `drc` and `lvs` pass | `drc` and `lvs` pass | sign-off |
| Static IR drop, dense func | 2.4% per rail at the workload (3% at 1.25x) | 1.01% (6.39 mV) | 1.08% (6.81 mV) | sign-off `ir` |
| Static IR drop, random-data shift | the same | 0.58% (3.64 mV) | 0.61% (3.82 mV) | sign-off `ir`, shift variant |
| Power, dense func and shift | estimate | 39.1 mW and 9.9 mW | 41.7 mW and 10.3 mW | sign-off `power` |
| SLVT share | at most 28% of cells | 6.84% (3,236 of 47,293) | the same layout | `make targets` |
| Clock skew | 80 ps, core and each shift group | 40.8 ps core; groups 40.8, 19.3, 31.1, 18.1 ps (SS) | the same layout | `make targets` |
| Hold buffers | under 8% of cell area | 1.93% (2,177 buffers, 140 um2) | the same layout | `make targets` |
| Scan | 16 chains in 4 groups within 5%, one group an edge | 542 to 548 flops; shift simulation passes from all 4 counter states | the same layout | `make scan_check_routed`, `make scan_sim_routed` |
| Reset | no control output unknown after reset | 0 unknown, RTL and netlist | the same | `make reset_xsim reset_xsim_netlist` |
| Function | bench, coverage, mutants | 9 runs pass, also in four states; 100% lines and branches; 26/30 and 18/20 mutants | the same | sign-off; `make bench-4state` |
| Equivalence | netlist equal to the RTL | placed netlist proved; sign-off `equiv` and `rtl` pass on the final netlist | the same | `make equiv`, sign-off |

Power and IR figures rest on the requirements' SRAM power estimates (scaled
by the clock ratio in the 8533 grade) and on the macros' typical-only view,
and the SRAM paths' timing on that view too, so they are estimates. The
threshold mix adds 0.179 mW of leakage at SS against the same cells at RVT
(`make leakage`), beside 41.7 mW of dense power in the 8533 grade and 39.1
mW in the 8000 grade.

The hand-off views and reports are built, not committed:

| Command | Writes |
|---|---|
| `make views` | `build/views`: GDS, netlist, abstract (LEF), SPEF at SS and FF, Liberty for each mode and corner (`func` for the 8000 grade, `func_8533` for the 8533 grade, `shift`, `capture`), an SDC for each mode, the board environment that the integrator replaces, and the scan chains as JSON and text |
| `make reports GRADE=...` | `build/reports/GRADE`: each mode's setup at SS and hold at FF with the ten worst endpoints, clock arrival and skew by domain and group, the worst static drop per rail with a drop map for both workloads, and the workloads' power beside the threshold mix's leakage |
| `make views_readback` | `build/views/readback`: every port's setup and hold slack of the functional views of both grades in a one-instance wrapper, against flat timing of the block |
| `make leakage` | `build/targets/leakage.txt`: the standard cells' leakage at SS as built and with every selectable cell at RVT |

Still open: the views cannot match flat timing at every port. Their lumped
pin capacitance moves the scan inputs with the longest nets by up to 4.7 ps
and the `cfg_clk` ports by up to 2.6 ps, and they read `rst_n`, whose bound
ignores clock latency, 350 ps better than flat timing at SS. Both are
listed with their causes in `flow/readback_known.txt` and in the
integration notes. Of the six mutant survivors in
[doc/verification.rst](doc/verification.rst), three are proved unobservable
(`loop_half_q`, and the two reset survivors together with the weight unit's
valid rule, `make mutant-proofs`), and three are argued by reasoning.
Sign-off's `rtl` check compares 623 of its 27,367 points on random cycles
only, and the equivalence run treats the four group clocks as one in
functional mode, as tools/README.rst explains. The final utilization
(54.497%) leaves no margin under its 54.5% allowance.

## Use

You need the machine's `signoff` command, Verilator, Python 3, make, and
the synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), with the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, the view read-back comparison's bad-table test, sign-off's lock, design, bench, coverage and mutants, the flow through global placement with its checks, the chain check, equivalence and its fault test, and `signoff run --early` for both grades |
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
