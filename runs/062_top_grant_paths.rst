Top: the completion queue's gate enables and the merge grant, placed on the lane's tree-stage views
====================================================================================================

Runs 062 and 063 are experiments, not ``make`` builds of record. Each
placed the top of the current RTL on views written from run 061's lane
at its tree stage (``abstract.tcl`` by hand, one corner per session,
from ``8_cts.odb``), in a worktree build folder, by ``make -f
flow/Makefile NUM_CORES=6 -o <lane views> rxp_top-7_place``. The lane's
boundary timing on those views is not that of its final views (run 038
read -178.8 ps on placed lane views against -82.7 ps on routed ones), so
only paths inside the top are judged here.

Run 062: the completion queue's free entry (RTL of 7d83334)
-----------------------------------------------------------

Run 060 (the RTL of f32c310) left its tree stage at -86.6 ps on paths
from a lane's ``out_`` skid count through the merge unit's grant, load
and closing-issue logic into the enables of the completion queue's entry
clock gates. 7d83334 opens the gate of the free entry at the write
pointer whenever the lane's skid holds a head, so a push only moves the
pointer, and those enables come from registers. Placed, no completion
gate enable was among the worst paths, but the next path through the
same arbitration was::

   Placed: worst setup -105.6 ps, TNS -46439.8 ps, worst hold -43.0 ps, 86106 cells
   g_lane[0].u_out_station.head_record -> u_merge.g_entry[0].addr[57]/D   -105.6 ps

That path runs from a skid's ``head_record`` flag through ``write_wanted``,
the two priority chains and their select (about 9 gates), then through
four select buffers (fanouts 25 and 57) to the 4:1 mux of the 572-bit
write bus in front of both write pair entries. Every write pair bit
missed, hence the TNS. The tree stage read -190.5 ps before repair (TNS
-175.4 ns, 1,923 endpoints); its repair had reached -58.9 ps after 1 h 45
min at 6 threads and was stopped there.

Run 063: the registered grant (RTL of 8bdeac7)
----------------------------------------------

Every input of the grant is a register, so 8bdeac7 computes the next
cycle's grant from their next values and holds it in a 4-bit register;
a check in the merge unit compares it with the grant of the current
registers in every cycle, and the top's function sign-off passes with it.
Placed::

   Placed: worst setup -59.4 ps, TNS -291.2 ps, worst hold -42.7 ps, 85802 cells, 32.6%

No merge or completion-queue path is among the misses now. The worst are
paths that this work did not change:

=====================================================================  ========
Path                                                                   Slack
=====================================================================  ========
``g_lane[3].u_ctl_mux.head_msg[1]`` to each lane's ``u_ctl_mux.head_ready``  -59.4 ps
  (an inverter and two buffers, fanout 57, then a chain of OA211, OR3 and
  AND3 over the message index)
``u_completion.g_queue[3].read_pointer[0]`` to ``u_completion.g_pair[*].held[281]``  -28.5 ps
  (the error flag of the released record)
``g_lane[1].u_wheel.write_bit[0]`` to ``g_lane[1].u_wheel.walk_empty``     -17.0 ps
``ing_header[1]`` to ``u_parser.ing_ready_q``                               -9.1 ps
=====================================================================  ========

Lane 3's ``head_msg`` flop reaches the ``head_ready`` registers of all
four lanes, so synthesis has merged the four lanes' equal ``head_msg``
registers (each loads the shared descriptor bus), and one flop drives four
256-bit selects of the walk bits. The specification's limit for the top's
setup at placement is -47 ps, so
the control mux path has to be shortened, or met by the tree stage's
repair, before a ``make`` build of the top on the final lane views. The
tree stage of run 063 ran beside the lane's sign-off and was stopped in
its hold repair (``u_parser.pin_header[0]`` at -71.8 ps of hold before
repair), so it gave no tree-stage figure.
