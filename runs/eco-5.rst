Run eco-5: the ECO stage with the placement estimate, on final-6, as far as placement
=====================================================================================

``flow/eco.tcl`` at commit ``fc038a4`` ran by hand on final-6's finished database and extraction
with make's settings (4 threads, ECO hold margin 5 ps), to see whether the stage's repair now
sees the copied cones' slew. Only the patch and placement session ran; the route, the finish and
the sign-off did not, so this run has no layout and no sign-off figure.

The patch was that of eco-4 (297 endpoints, 122 rejected by the proof and copied whole, all
proved after). The repair, from the session's log, with no EST-0027 warning now::

   worst slack max 10.83
   worst slack min -20.51
   [INFO RSZ-0034] Found 47 slew violations.             (eco-4: 22, timed by wire-load models)
   [INFO RSZ-0038] Inserted 58 buffers in 32 nets.
   [INFO RSZ-0051] Resized 67 instances: 5 up, 0 up match, 0 down, 62 VT
   [INFO RSZ-0032] Inserted 2 hold buffers.
   worst slack max 9.42
   worst slack min 5.37

The session still reads setup at +10.8 ps before its repair, where sign-off read -908 ps on
eco-4's routed layout of the same patch, so the estimate alone does not explain that miss; the
next step is to compare the session's parasitics of a copied net (``eco_net_890``, 38.3 fF at
sign-off) with sign-off's.
