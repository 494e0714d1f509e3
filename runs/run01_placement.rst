Run 01: first placement at 1.0 GHz
==================================

The whole RTL at 8 lanes was synthesized at the slow corner with three
threshold flavors, the outline was sized from the scan netlist at 53%
utilization, the flops were swapped for scan flops after the floorplan,
and the design was placed with timing-driven global placement, repair and
detailed placement. Clocks are ideal at this stage.

============================ ===============================
Figure                       Value
============================ ===============================
Synthesized cells            39,586 (8,708 registers, 329 clock gates)
Placed standard cells        48,157
Cell area                    7,004 um2
Core                         208.98 x 163.62 um
Utilization                  53.3%
SLVT share                   7.8% of cells
Setup WNS / TNS, SS, func    -2.6 ps / -2.6 ps
Hold WNS, SS, func           +21.9 ps
Placement overflow           0.099
============================ ===============================

The worst path runs from the neighbor search's slot phase register through
the lane's candidate select into the first distance stage::

  u_search.phase_q[1]  ->  rebuffer2794 (fanout 8) -> rebuffer2793 (fanout 15)
  -> OA222 -> FA -> ... -> u_search.u_lane[1].u_distance.span1_q[7]/D
  932.5 ps arrival, -2.6 ps slack

The phase register fans out to about 260 candidate select inputs, and the
lane's first stage holds the select, the subtraction and part of the
rank bound. The miss is within the -50 ps target of the trial, so no RTL
change followed. It is the first path to watch once the clock tree adds
its derated latency.

The picture shows the logic crowding the centre and the lane channels,
and an empty band in the north-west above the order and node banks. The
congestion of the lane channels (design review finding 13) is judged at
the first global route.

Not run here: clock trees, hold at the fast corner, global routing and
any sign-off check beyond ``signoff run --early``, which passed on the
globally placed DEF.
