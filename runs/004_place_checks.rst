Place stage checks on bad inputs
================================

The place stage must stop on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro placement and an unconnected supply. We
ran the stage on the lane's scan database with one fault each.

=====================================  ====  ==========================================
Input                                  Exit  Message
=====================================  ====  ==========================================
SDC naming ``scan_enable``             1     ``FLW-0001`` ``port 'scan_enable' not found``
SDC without the spine output delays    1     ``FLW-0071`` ``604 output ports missing set_output_delay``
bitmap bank moved to (20, 0)           1     ``FLW-0071`` ``macro ... leaves the core``
VSS rail without vias (run 002)        1     ``FLW-0070`` ``power grid VSS: PSM-0069``
=====================================  ====  ==========================================

The first three stop before global placement, so each took under a minute.
An SDC warning of any kind fails the stage, not only an unmatched object.
