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

![Routed layout, run 06](doc/images/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports, registers and
protocols are in [doc/interface.rst](doc/interface.rst), the design review
is in [doc/design_review.rst](doc/design_review.rst), the verification in
[doc/verification.rst](doc/verification.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst). Runs are recorded in
[runs/](runs/README.rst).

## Status

Release 1.0 is run 06: `make signoff SIGNOFF_ARGS=--release`
on a clean checkout of commit `43113e0` with an empty build folder, the
sign-off configuration of the same commit, then `make views reports`
(record in `runs/run06_release.rst`). It gave **SIGNOFF PASS** under
`--release` in the dense `func` variant with nothing pending, the shift
variant's power and IR passed, every one of the project's own checks
passed, and every hand-off view and report was written. CI (`make ci`)
passed on a clean clone of the release commit. The RTL is frozen
at commit `45177d9` with a 213.84 x 167.94 um die (35,912 um2). Figures
come from run 06.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Core clock | 1.0 GHz at SS | setup +26.3 ps in func at SS | sign-off `slack` |
| Test clock | 200 MHz, shift and capture | setup +2.39 ns at SS | sign-off `slack` |
| Hold | met at SS and FF in every mode | +2.9 ps (shift, capture), +9.6 ps (func) at FF | sign-off `slack` |
| Prediction rate | 4 cycles a point at 8 lanes | 4.000 (`point_cycles`); a whole slice 11,328 cycles | sign-off `bench`, `test=workload` |
| Fixed loop | color to dependent prediction within 4 cycles | 4.000 cycles a point on the chain case | sign-off `bench`, `test=chain` |
| Lanes | 6 to 8 | 8 | sign-off `goals` |
| Outline | fixed at RTL freeze, 53% utilization | die 35,912 um2 (limit 35,913); 54.42% final (1.5 points allowed) | sign-off `goals`, `make targets` |
| Aspect | at most 1.3, long edge north | 1.28 (209.52 x 163.62 um core) | floorplan check |
| Pins | streams north in order, the rest south | met | floorplan check |
| Routing layers | signals M1 to M7, M8 and M9 power | met | sign-off `routing` |
| DRC, LVS | clean | 0 router violations; `drc` and `lvs` pass | sign-off |
| Static IR drop | 2.4% per rail at the workload (3% at 1.25x), both workloads | 0.98% (6.16 mV) dense func; 0.57% (3.57 mV) random-data shift | sign-off `ir`, both variants |
| SLVT share | at most 28% of cells | 6.93% | `make targets` |
| Clock skew | 80 ps, core and each shift group | 32.5 ps core; groups 32.7, 24.3, 32.5, 18.5 ps (SS) | `make targets` |
| Hold buffers | under 8% of cell area | 2.44% (2,854 buffers, 177 um2) | `make targets` |
| Scan | 16 chains in 4 groups within 5%, one group an edge | 542 to 548 flops; shift simulation passes from all 4 counter states | `make scan_check_routed`, `make scan_sim_routed` |
| Reset | no control output unknown after reset | 0 unknown, RTL and netlist | `make reset_xsim reset_xsim_netlist` |
| Function | bench, coverage, mutants | 9 runs pass, also in four states; 100% lines and branches; 26/30 and 18/20 mutants | sign-off; `make bench-4state` |
| Equivalence | netlist equal to the RTL | placed netlist proved; sign-off `equiv` and `rtl` pass on the final netlist | `make equiv`, sign-off |
| Own checks | each seen to fail | 6 planted faults, each failing its check | sign-off `faults` |

Power and IR figures rest on the requirements' SRAM power estimates and the
macros' typical-only view, and the SRAM paths' timing on that view too, so
they are estimates.

The hand-off views and reports are built, not committed:

| Command | Writes |
|---|---|
| `make views` | `build/views`: GDS, netlist, abstract (LEF), SPEF at SS and FF, Liberty for each mode and corner, an SDC for each mode, the board environment that the integrator replaces, and the scan chains as JSON and text |
| `make reports` | `build/reports`: each mode's setup at SS and hold at FF with the ten worst endpoints, clock arrival and skew by domain and group, and the worst static drop per rail with a drop map for both workloads |

Still open: the narrowest hold, +2.9 ps at FF in shift and capture, is on
the capture paths between group 0 and the register port tree, whose test
clocks share no buffer (see the run record). Of the six mutant survivors in
[doc/verification.rst](doc/verification.rst), three are proved unobservable
(`loop_half_q`, and the two reset survivors together with the weight unit's
valid rule, `make mutant-proofs`), and three are argued by reasoning.
Sign-off's `rtl` check compares 623 of its 27,367 points on random cycles
only, and the equivalence run treats the four group clocks as one in
functional mode, as tools/README.rst explains.

## Use

You need the machine's `signoff` command, Verilator, Python 3, make, and
the synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), with the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, sign-off's lock, design, bench, coverage and mutants, the flow through global placement with its checks, the chain check, equivalence, and `signoff run --early` |
| `make bench` | Every bench run in Verilator; `make bench-4state` in the four-state simulator |
| `make mutant-proofs` | Proofs that three mutant survivors change no port, each with a control that must be refuted (about six minutes) |
| `make cases` | Writes the bench's cases from the reference model |
| `make layout` | Synthesis to the routed, ECO-checked GDS in `build/flow/final.gds` |
| `make views` | Hand-off views: GDS, LEF, Liberty per mode and corner, netlist, SPEF, SDC per mode, scan chains |
| `make reports` | Per-mode timing and IR reports from the final database and the sign-off runs |
| `make views_readback` | After `make views`: the abstract and the functional Liberty of both speed grades at SS and FF in a one-instance wrapper, each port's setup and hold slack against flat timing of the routed block (2 ps allowed), in `build/views/readback`; `make views_readback_test` shows that the comparison fails on bad tables |
| `make signoff` | The layout, the whole sign-off in the dense variant, the shift variant's power and IR, and the project's own checks (targets, chains, shift simulation, four-state runs, equivalence); `SIGNOFF_ARGS=--release` for a release, or `SIGNOFF_ARGS=--record` in a run of its own to renew `runs/signoff.csv` |

Build results go to `build/`, which you can make a link to a scratch
folder.
