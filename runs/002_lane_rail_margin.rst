Lane placement: VSS rail at the core edge
=========================================

The first placement of the lane, with the core equal to the die, failed in
the supply check of the place stage::

   [WARNING PDN-0195] Removing 402 via(s) between M1 and M2 at (25.0020 um, 0.0010 um) for VSS
   [WARNING PSM-0038] Unconnected shape on net VSS at (17.766um, -0.009um) - (32.238um, 0.009um), layer: M1.
   [ERROR PSM-0069] Check connectivity failed on VSS.

The south VSS rail lay on the die edge, half outside it, so pdngen dropped
its vias and the rail floated. We inset the core by two rows (0.54 um) at
the north and south edges, and the rails now keep their vias.

=======================  ===========  ===========
Check                    Before       After
=======================  ===========  ===========
check_power_grid VDD     connected    connected
check_power_grid VSS     PSM-0069     connected
core area (um2)          16,213       16,073
=======================  ===========  ===========

That run used a placeholder scan step, so its timing (WNS -230.5 ps) is not
comparable with the later runs.
