.. ============================================================================
.. 029_grade_trial_to_global_route.rst  First grade trial, 1.0 GHz rebuild
.. ============================================================================

=========================================================
Run 029: first 1.1 GHz trial to global route, 1.0 rebuild
=========================================================

Run 029 takes the 1.1 GHz grade (``make GRADE=zrop_1100 grt``) from
synthesis to global route with the grade setting of commit eeeb456, 8
threads, to judge the plan of specification section 13 before its first
full run. Beside it the 1.0 GHz grade was rebuilt to global route with the
same scripts (``make grt``) and each stage compared with release 1.2
(run 027). The plan's review read this trial, and its rows R26 and R29
come from it.

1 Grade at 909 ps
=================

The stages follow, at SS in ``func``, with hold at SS and FF.

======================  ==========  ========  ============  ====  ======
Stage                   Setup (ps)  TNS (ns)  Hold (ps)     SLVT  Area
======================  ==========  ========  ============  ====  ======
Placement               -3.5        -0.019    20.0          0     26,054
Tree, before repair     -91.9       .         -58.7, -43.9  0     .
Tree, repaired          -1.8        -0.002    31.2, 8.7     162   26,638
Global route            -34.8       -0.604    2.4, 2.2      162   .
Global route, repaired  -10.6       -0.028    27.7, 4.0     195   26,730
======================  ==========  ========  ============  ====  ======

Global routing ended with no overflow. Setup repair at global route reached
+5.3 ps with its 5 ps margin, and the hold repair and reroute after it left
-10.6 ps, the same loss as release 1.2's +5.1 to -0.3 ps at 1.0 GHz. The
worst paths are the tile buffer's ``w_pending`` to the header cache's
refit bypass and the reset copy to ``mask_valid``. SLVT stayed at 0.20% of
the cells.

The trial's database held two ``NAND2x1p5_ASAP7_75t_SL``, a size that both
grades bar, because the SLVT window lifted the bar on every SLVT cell
(review row R26). Its synthesized netlist equalled the 1.0 GHz one (review
row R29). The flow was fixed in commit 3dc3ed8, and the full grade run
starts again from synthesis.

2 The 1.0 GHz grade with the grade setting
==========================================

The 1.0 GHz rebuild gave synthesis, floorplan, grid, scan, tree and stitch
databases byte for byte equal to release 1.2's, and a placed database that
differs in one cell's orientation (``u_tile_buffer/_11691_``, MX against
R180, DPL-0020 "Mirrored 29525 instances" against 29524). Its repair stage
differs in three orientations, and that difference carried into global
route.

Each stage was then run alone on release 1.2's own input database with the
new scripts, and with release 1.2's scripts of commit be19829 from a
separate checkout. The results follow.

=================================  ============================  ================
Stage and scripts                  Input                         Against run 027
=================================  ============================  ================
Placement, be19829, 4 runs         run 027's ``3_scan.odb``      equal in 4
Placement, new, 2 runs             run 027's ``3_scan.odb``      equal in 1
Placement, new with be19829's SDC  run 027's ``3_scan.odb``      one orientation
Tree, new                          run 027's ``4_place.odb``     equal
Repair, new                        run 027's ``5_2_stitch.odb``  two orientations
Global route, new                  run 027's ``5_3_repair.odb``  equal
=================================  ============================  ================

The four runs of the old scripts were started from one checkout, one of
them with the grade's variables added to the environment. The mirroring
step of detailed placement breaks ties between two equal orientations
differently between runs whose scripts, paths or environment differ, even
where the commands are the same. Release 1.1 (run 026) and release 1.2 (run 027), made by
the same scripts, show the same: their placed and repaired databases differ
in two orientations, and their tree, global-route and routed databases are
equal. The scripts issue the same commands in the 1.0 GHz grade, so the
tree and global-route stages give release 1.2's databases from its inputs.
Whether a whole rebuild of the 1.0 GHz grade gives release 1.2's layout
depends on whether the repair stage's ties carry into global route; in
this rebuild they did.
