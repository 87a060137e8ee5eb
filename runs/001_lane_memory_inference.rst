Lane synthesis: arrays inferred as memories
===========================================

The first synthesis of the real lane RTL stopped in the final netlist check::

   Warning: Cell rxp_lane.u_state.arrived is an unmapped internal cell of type $mem_v2.
   ERROR: Found 1 problems in 'check -assert'.

``u_state.arrived`` is an unpacked array of wires that only gathers the
group registers for the read mux. The slang frontend treats every unpacked
array as a memory candidate, and no later pass maps a memory that has no
write port.

Every memory of the design sits behind an SRAM wrapper, so we pass
``--no-implicit-memories`` to ``read_slang`` at both levels. Arrays then
become flops or wires as written.

============================  ==============  =============
Run                           Result          Cells
============================  ==============  =============
before                        check failed    --
after                         netlist written 39,799 (11,681 flops)
============================  ==============  =============

The lane RTL changed several times during the day, so the cell count moved
between 39,799 and 43,749. Both are above the plan's 21,000 and the first is
close to the specification's limit of 42,000 cells.
