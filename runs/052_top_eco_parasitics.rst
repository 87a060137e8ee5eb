Top: the ECO session's repairs on mixed parasitics
==================================================

The ECO session of the top's ECO stage (``TOP_ECO_ROLE=eco``, 3 threads)
was run alone, with no route after it, on run 047's routed database, lane
044's views and run 050's plan and extraction, from the stage script of
a030cdd. It was run to read what the repairs choose when the nets that
they change are timed on wire.

Cause
-----

In run 050 the session read the planning session's SPEF and nothing
else. The estimator then has no source, and every net that a repair
creates or changes is timed with no wire::

   [WARNING EST-0027] no estimated parasitics. Using wire load models.

Its slew repair took HB1xp67 as a repeater 21 times. One of them,
``wire32477``, drove 31.5 fF at 608.6 ps of slew on run 051's worst
path (-242.1 ps), and 7 others broke the capacitance limit.

Change
------

* The placement estimate goes first (``estimate_parasitics
  -placement``), then the SPEF over it, less the nets that the plan's
  edits changed (the lane feeds that lose delay cells, the port-register
  leaves) or removed. The estimator's source is then the placement, so a
  net that a repair touches is estimated again, and every other net keeps
  its extracted network.
* The global router starts after the repairs. Started before them, as in
  run 050, its routes made the repairs take their parasitics from it, and
  setup repair stopped on a changed net::

     [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

  Each changed net has one pin connected again after the start, which
  puts it into the incremental route; dont_touch is lifted for that
  moment (``ODB-0370`` otherwise, on a held delay cell).
* The delay cells (HB1xp67 to HB4xp67) are kept out of the slew repair
  and both setup repairs, and freed for the hold repair.

The SPEF names escape dots and brackets, the database brackets only. The
first trial matched 3 of the 8 changed nets and stopped, as it should::

   [ERROR FLW-0144] the SPEF held 3 of the 8 nets that the plan's edits changed

Names are compared with their escapes taken out.

Result
------

::

   Routed: worst setup -77.0 ps, worst hold -23.2 ps
   Repair parasitics: 8 changed nets from placement, the rest extracted; setup -74.0 ps, hold -9.0 ps
   [INFO RSZ-0034] Found 215 slew violations.
   [INFO RSZ-0038] Inserted 20 buffers in 140 nets.
   [INFO RSZ-0094] Found 456 endpoints with setup violations.
   [INFO RSZ-0051] Resized 106 instances: 6 up, 0 up match, 0 down, 100 VT
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'input16521/Y'.
   Hold at data pins: 52 delay cells, 30 resized, worst hold 5.0 ps
   [INFO RSZ-0098] No setup violations found
   Top ECO: 6 feed delay cells out, 5 leaves, 6 clock buffers, 587 cells new or resized, 1240 nets routed again

The session took 8 minutes. The hold repair stopped on an ingress input
buffer whose loads are held delay cells (RSZ-3009, as in run 042), and
the delay cells at data pins took the rest. Reading the filtered SPEF
gave 90 warnings (STA-1648, STA-1650): coupling capacitances of kept nets
to nodes of the removed nets and cells, which are dropped.

The repair cells, counted by name prefix and master in the three
databases (only the rows that differ)::

   kind   master        run 047 routed   this run   run 050 (ECO, routed)
   wire   HB1xp67_R                  0          0                       7
   wire   HB1xp67_L                  0          0                      12
   wire   HB1xp67_SL                 0          0                       2
   wire   BUFx16f_R                144        153                     144
   wire   BUFx12f_R                 12         15                      12
   wire   BUFx4f_L                  34         38                      34
   clone  BUFx4_R                    0          0                       3
   hold   HB4xp67_L                 79        227                     227

====================================  ==========  ==========
                                      run 050     this run
====================================  ==========  ==========
Slew repeaters that are delay cells   21          0
Buffers from the slew repair          26          20
Instances resized by setup repair     258         106
Delay cells at data pins              10          52
Cells new or resized                  744         587
Nets routed again                     1,675       1,240
====================================  ==========  ==========

The figures after the repairs rest on the placement estimate for the
changed nets. No route followed, so they have not been extracted: that is
left to the stage's next run on a routed top.
