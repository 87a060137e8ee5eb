Top: port registers by leaf, and clock gates sized for slew, in the tree stage
===========================================================================

Run 043 traced the ingress hold, and the delay cells that fill the pin
row, to where the parser's bus register sits in the clock tree: 61 ps
after the core mean at the slow corner and 49 ps at the fast one, against
the 47 ps that sign-off allows any register on a port path. The balance
of the tree stage sets each tap group's mean on its target, and nothing
held the leaves of a port group to that mean. This run changes the tree
stage and judges it on a top that does not wait for the lane's detailed
route.

The build folder was lost with the machine again, and the lane was being
rebuilt (run 044). This run took its lane views from that rebuild's
global-route database (``ABSTRACT_SOURCE=9_grt``, one corner a session), in
a second checkout with a build folder of its own, at 5 threads beside the
lane's route. These views differ from the final ones in clock insertion
and arcs, so the figures below judge the tree's structure, not the top's
timing on the final lane; the top is built again on the final views.

Attempts
--------

1. Re-sourcing late leaves (not kept). A leaf whose port registers lay
   more than 10 ps off the mean moved them to a buffer of their own, fed
   from a parent net with up to three delay cells. The first try ran on
   the placed lane's views, whose clock has no tree: the balance aimed at
   2,659.7 ps, the trim moved 110 leaves and made the ingress registers
   worse (+26.1 to +64.7 ps at the slow corner), and the stage stopped
   (FLW-0085: no clock path within 64 stages of the port). A buffer fed
   from an upper net loads that net and moves the rest of its tree.
2. Closing up before the balance (not kept). Before the balance, the
   ingress registers' leaves read 216.2 to 474.3 ps, since the groups are
   not yet balanced. The step then stopped in the completion group on a
   Tcl error (``invalid command name "NULL"``), whose cause was not traced
   since the approach was dropped.
3. Closing up inside the balance, group by group. From the second round
   on, every leaf of a port group that arrives more than 10 ps before the
   group's latest leaf gets BUFx12 delay cells ahead of its buffer, and a
   port group is measured by its latest leaf less 5 ps. The first version
   also delayed buffers that drive both registers and further buffers,
   which moved a whole merge entry 60 ps late (axi +57.2 ps); a driver now
   serves only where it drives registers alone. After the leaf split::

      Port register offsets, fast corner: core mean 493.8 ps; port registers ingress -25.6 to +2.8 ps, axi -16.4 to +20.1 ps, completion -24.1 to +17.8 ps
      Port register offsets, slow corner: core mean 821.1 ps; port registers ingress -15.2 to +0.7 ps, axi -26.1 to +33.7 ps, completion -22.7 to +7.3 ps

4. With the ingress group 20 ps ahead of the mean and the clock gates
   sized (below)::

      Clock gates sized up for slew: 8
        g_lane\[1\].u_ctl_mux.u_control_gate.u_icg ICGx3_ASAP7_75t_R 379 to 156 ps
      Port register offsets, fast corner: core mean 477.2 ps; port registers ingress -36.2 to -8.3 ps, axi -26.6 to +10.0 ps, completion -20.4 to +19.8 ps
      Port register offsets, slow corner: core mean 790.3 ps; port registers ingress -29.1 to -13.2 ps, axi -39.4 to +20.5 ps, completion -13.5 to +14.5 ps

Why every ingress bit still needs hold delay
--------------------------------------------

A query on the tree database of attempt 3, before the input buffers,
gives the worst ingress hold at the fast corner as -73.8 ps
(``ing_data[300]`` into ``u_parser.bus_data[300]``). The register nearest
the mean, which the input delay counts from, is itself an ingress bus
register (``u_parser.bus_data[173]``), behind the same tap and the same
clock gate as the capturing one. Its clock reaches it at 453.3 ps on the
early side, the capturing register's at 514.7 ps on the late side, and
the report gives 0.0 ps of reconvergence credit although both share the
path through ``clock_tap_ingress_2`` and ``u_parser.u_pin_gate``: the
timer gives an input delay's reference pin no common-path credit. The 5%
derates therefore act on the whole insertion of about 480 ps at the fast
corner, about 48 ps, with the 8 ps uncertainty and 5 ps of hold time on
top. Placing the ingress registers early takes off what their place in
the tree added (run 043: about 50 ps more); the derate share stays, and
the input buffer, its delay cell and a small delay cell at the register
have to cover it.

Clock gates
-----------

A clock gate drives the root of its own tree, which the tree builder puts
at the centre of the gate's registers. Lane 1's control gate (ICGx1) drove
336 ps into that root at run 043's global route, against 320 ps. The tree
stage now sizes a gate up, to ICGx4 at most, until its worst load sees at
most 200 ps at the slow corner on the estimate; eight gates took ICGx2 or
ICGx3.

Tree stage and global route
---------------------------

With attempt 4 (3a17ba2), on lane 044's global-route views, at 5 threads::

   Hold at data pins: 420 delay cells, 69 resized, worst hold -5.1 ps
   Clock tree: worst setup -22.7 ps, TNS -43.8 ps, worst hold -6.7 ps
   Hold at data pins: 236 delay cells, 0 resized, worst hold 10.0 ps
   Global route: worst setup -32.1 ps, TNS -44.1 ps, worst hold -2.9 ps, 0 overflowing edges

The first global route had no overflow (29.6% usage), so no whole reroute
was needed. Hold repair at global route found 1,451 endpoints (run 043:
1,851) and left 236 pins to the delay cells at data pins, none resized
(run 043: 1,968 placed and 1,682 resized). The tree stage's worst setup
path runs from a completion queue's owed flag into a held record, the
worst hold from ``axi_awready`` into the merge unit's pending flag. At
global route the worst setup path is ``ing_header[1]`` into the parser's
``ing_ready_q`` (-32.1 ps at the slow corner): a logic path from an input
into an ingress register, which the 20 ps lead costs setup. The worst
hold is -2.9 ps on ``ing_data[83]`` at the slow corner.

The pin row stays full. In 10-um squares the fullest is still the west
end of the ingress row (x 130 to 140 um, y 0 to 10 um): 58% after
placement, 90% after the tree stage and 91% at global route (575 cells,
184 of them delay cells; run 043: 92%, 578 and 193). The database holds
591 delay cells at the inputs and 656 at data pins (run 043: 583 and
3,055). The cells at the inputs, which the tree stage puts at each pin
after placement, fill the row, and fewer cells at data pins do not empty
it.

=============================  ====================  ====================
Figure                         run 043               run 045
=============================  ====================  ====================
lane views                     lane 041, final       lane 044, global route
ingress bus register from      +61 ps slow,          -29.1 to -13.2 ps slow,
the core mean                  +49 ps fast           -36.2 to -8.3 ps fast
port registers from the mean   not measured          -39.4 to +20.5 ps slow
tree stage setup / hold        -6.4 / -24.9 ps       -22.7 / -6.7 ps
                               (run 042)
delay cells at data pins,      1,968 placed,         236 placed,
global route                   1,682 resized         0 resized
global route setup / hold      -8.3 / -17.9 ps       -32.1 / -2.9 ps
overflow, first route          1 edge (whole         0
                               reroute at 0.18)
fullest 10-um square           92%                   91%
=============================  ====================  ====================

The figures of the two runs rest on different lane views, so only the
structure compares: where the port registers sit, how many delay cells
hold takes, and the fill of the pin row. Setup and hold are estimates
(typical-only SRAM models, lane views from a global route).
