Hand-off views and their read-back
==================================

We built the hand-off views with ``make views`` from the routed database of the closed route, the
layout of the record "Second whole sign-off, on the closed route" (flow of commit 2957026). The build
folder linked to that run's flow results, and make was told not to rebuild them. The place-and-route
tool ran on two threads. The three model sessions, the copies and the read-back took 3 minutes 43
seconds. Figures below come from that run, with flow/views.tcl and flow/check_views.tcl as they land
with this record.

Views
-----

Every file is in build/views and none is committed.

=========================== ======================================================================
File                        Content
=========================== ======================================================================
biobio_sam.gds              the flow's final GDS, top cell biobio_sam, 298.08 x 149.04 um, no
                            shape on V7, M8 or M9 (read back in KLayout)
biobio_sam.lef              abstract with 1,357 signal pins and VDD and VSS
biobio_sam_SS.lib, _TT, _FF timing model of the functional mode, one session a corner
biobio_sam.v                routed netlist
biobio_sam.spef             the flow's extraction of the routed layout
biobio_sam_func.sdc, _shift the mode constraints as committed
biobio_sam_func_model.sdc   func.sdc without set_driving_cell, from which the models are written
corners.txt                 which file serves each corner
=========================== ======================================================================

- Each model is written in a session that has only its own corner's cell libraries, since with
  several corners loaded a model can take another corner's clock-to-output times.
- The models are written without set_driving_cell. On a clock port the model counts the driver into
  every arc, and at a data port the top times its own driver into the model's pin capacitance.
- The kit has one extraction rule set, so one SPEF serves SS, TT and FF. corners.txt says so.
- The abstract closes every layer from M1 to M7 over the whole die, since the block routes on all of
  them. VDD and VSS are pins on their 46 M7 straps each, where the specification's integration rules
  feed the block, and on their M6 straps (22 for VDD, 23 for VSS).

Pins of the abstract:

=================================================== ========= ======
Ports                                               Edge      Layer
=================================================== ========= ======
agt_req_flit, agt_req_valid, agt_req_ready          south     M5
msh_crd_*, msh_rsp_*, msh_out_*                     north     M5
fill_in_data, fill_in_valid                         east      M4, M6
fill_out_data, fill_out_valid                       west      M4, M6
clk_agent, rst_agent_n, scan_en, scan_in, scan_out  south     M7
clk_mesh, rst_mesh_n                                north     M7
=================================================== ========= ======

Read-back
---------

At each corner the check times the routed netlist with the SPEF and that corner's libraries, then
links the abstract and model as the only instance of a wrapper and times that. Both read
biobio_sam_func_model.sdc. For each port group (a bus or a single port) it compares the worst setup
and hold slack, model minus block. Both sides count the port budgets from the clock ports, because
the wrapper has no registers whose mean clock arrival sign-off counts them from. Input hold and
output setup therefore read low (fill_out_data setup -121.0 ps at SS), and only the difference
counts.

====== ============== ============== =========================== ===========================
Corner Inputs, setup  Inputs, hold   Outputs, setup              Outputs, hold
====== ============== ============== =========================== ===========================
SS     0.00           0.00           -0.66 (msh_out_flit)        -0.34 (msh_out_dest)
TT     0.00           0.00           -0.67 (fill_out_data)       -0.20 (msh_out_dest)
FF     0.00           0.00           -0.53 (fill_out_valid)      -0.20 (fill_out_valid)
====== ============== ============== =========================== ===========================

Worst difference in ps, over 20 input and 18 output rows a corner. A negative figure is less slack
in the model. The check's last lines::

    check_views: SS worst difference -0.66 ps (msh_out_flit setup), tolerance 5.0 ps, 0 failures
    check_views: TT worst difference -0.67 ps (fill_out_data setup), tolerance 5.0 ps, 0 failures
    check_views: FF worst difference -0.53 ps (fill_out_valid setup), tolerance 5.0 ps, 0 failures

The tolerance is 5 ps. write_timing_model takes each check and clock-to-output time from the
block's own timing at the one corner loaded, with the same libraries, parasitics and constraints,
so at the SDC's port environment it should give the block's figures back. What it cannot give back
exactly is the output stage, which the model holds as a table against load, and the interpolation
in its tables. Both stay under a picosecond here. 5 ps is the margin to which the hold ECO repairs,
so a view within it cannot hide a hold miss that the block's own margin was meant to cover.

Derates in the model
--------------------

The models' setup and hold values already contain the SDC's derates. Their clock-to-output and
clock-tree arcs are nominal and take the top's ``set_timing_derate -cell_delay`` like any cell. We
saw this when the wrapper was read without the derate lines. The inputs did not move, and all 18
output rows at SS came out 16.8 to 27.8 ps optimistic. The clock-tree arcs of clk_mesh at SS are 156.2
and 257.9 ps, the block's derated 148.4 and 270.8 ps divided by 0.95 and 1.05. A top must therefore
apply the specification's cell derates to the block's instance as well.

Failing cases
-------------

- The FF model read back at SS (``make check-views CHECK_CORNERS=SS
  CHECK_MODEL=build/views/biobio_sam_FF.lib VIEW_CHECK=build/views/check_bad``): 37 of 38 judged
  rows failed, worst +273.8 ps (msh_out_dest setup), and make stopped with an error.
- A model file that does not exist: the session stopped on the read error and make failed.

The re-closed layout
--------------------

``make views`` on the layout of commit 03971f3 (RTL d555abf at the frozen outline,
runs/latency-under-load.rst) read back within the same tolerance at every corner, with no failing row:

====== ================================= ============
Corner Worst difference (ps)             Port group
====== ================================= ============
SS     -0.57                             msh_out_flit, setup
TT     -0.63                             msh_out_flit, setup
FF     -0.36                             fill_out_data, setup
====== ================================= ============

Not checked
-----------

- rst_agent_n and rst_mesh_n have no port budget, only a bound of 1,000 ps with
  ``-ignore_clock_latency``. The model turns that into a check against the clock edge and then reads
  about the insertion delay as slack (+154.3 and +226.6 ps over the block at SS). The check prints
  them and does not judge them. At the top, the reset paths should be bounded to the block's pins
  with the block's own share, 140.1 ps for rst_agent_n and 66.5 ps for rst_mesh_n at SS (94.8 and
  45.4 at TT, 68.8 and 32.3 at FF).
- No model of the shift mode was written. In the functional model scan_en is held at 0 and has no
  arcs, so shift timing at the top needs a model written from shift.sdc.
- The clock-tree arcs, which a top balances its tree to, are not compared by the check, only by hand
  above.
- Port slews and loads other than the SDC's (no driver, 5 fF) were not tried.
- No top has routed to the abstract. The GDS is the flow's own and holds empty SRAM cells, since
  the kit's SRAM has no layout. The mode SDCs source sign-off's port-budget helper, so a session
  that reads them needs it installed.
- The model writer warns that it leaves out exceptions given with -through or -to. In func.sdc those
  are the four crossings into synchronizers, which touch no port.
