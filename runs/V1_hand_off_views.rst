V1: hand-off views of the routed base R9
========================================

``make views`` was run on R9's routed database and GDS, with the three SPEF files of R9's whole sign-off, from a
clone with its own build folder that links to those files, on 2 threads. It wrote all eleven views, and
``make views-check`` passed. Sign-off's SS, TT and FF files are byte for byte the same, since its extraction has
one rule set, so the corners differ only by their libraries.

AXI4-Lite ports without arcs
----------------------------

The first slow model, written from the flow's SDC without the driving cell, had no timing arc on 118 signal pins:
every AXI4-Lite port, fwd_out_tkeep[0], scan_in[2] to [6] and scan_out[0] and [2] to [5] (not traced, presumably
chains that start or end on AXI4-Lite registers). write_timing_model writes arcs only for clocks that enter at a
port, and clk_axil is made by a clock gate inside the block. The models' SDC (flow/views_sdc.tcl) therefore also
leaves out clk_axil and refers the AXI4-Lite port delays to clk_core, so that those registers are timed on clk
through the gate. The arcs of the other ports did not change (fwd_in_tdata[5] compared in full).

.. list-table::
   :header-rows: 1

   * - Slow model
     - Pins without an arc
   * - flow's SDC without the driving cell
     - 118
   * - also without clk_axil
     - 7: axil_araddr[1:0], axil_awaddr[1:0], axil_bresp[0], axil_rresp[0], fwd_out_tkeep[0] (unread or constant)

Mixed corners
-------------

A fast model written in one session with the slow corner loaded first carried the slow clock arrival. Its
clock-to-output stayed 0.1 to 2.4 ps below the slow model's on every output, so a check that the fast value is
below the slow one passed it. ``make views-check`` therefore asks for at most 70% of the slow value.

.. list-table:: Clock-to-output, fwd_out_tvalid rising, smallest load
   :header-rows: 1

   * - Model
     - Delay
     - Share of slow, all outputs
   * - slow, own session
     - 861.0 ps
     -
   * - typical, own session
     - 636.1 ps
     - 73% to 78%
   * - fast, own session
     - 507.8 ps
     - 58% to 66%
   * - fast, slow corner also loaded
     - 859.6 ps
     - 99.7% to 100%

``make views-check-broken`` writes that mixed model from the views' own SDC and SPEF and expects the check to refuse
it. It did, in 5 min 51 s::

    FAIL fwd_out_tvalid cell_rise: fast 859.6 ps is 99.8% of slow 861.0 ps, over 70%
    FAIL clock-to-output of the fast model against the slow one: 1524 faults
    PASS views-check-broken: a fast model written with the slow corner loaded was refused

Times
-----

.. list-table:: Second run, on a machine with a load of about 6
   :header-rows: 1

   * - View
     - Time
     - Peak memory
   * - GDS (copy)
     - 0.2 s
     -
   * - LEF abstract and netlist, one session
     - 21 s
     - 1.3 GB
   * - SPEF, three copies
     - 0.2 s each
     -
   * - Liberty slow, typical, fast, a session each
     - 207 s, 219 s, 202 s
     - 2.9 GB each
   * - SDC func, shift, a session each
     - 152 s, 130 s
     - 2.9 GB, 2.3 GB
   * - whole target
     - 15 min 33 s
     -

The first run took 12 min 40 s (Liberty 186, 157 and 182 s). The mixed session took 346 s and 4.8 GB.

Kit extraction
--------------

A third run pointed the target at a folder without sign-off's parasitics, so that it extracted the database with
the kit's rules (flow/views_extract.tcl, 117 s, 0.9 GB) and used that SPEF for all three corners. The whole target
took 15 min 36 s. Its SPEF differs from sign-off's only in the header, the hierarchy divider and the escaping of some
net names, and its three Liberty models are byte for byte the same as those from sign-off's parasitics.

Not checked
-----------

- The ECO revision: it has no routed database, GDS or sign-off parasitics, and ``make views VIEWS_REVISION=eco``
  stops at the missing database.
- No top has read the views. The three models and the LEF were read back by OpenROAD without an error, but the
  models were not compared with flat timing of the block, the LEF was not routed against, the netlist was not
  compared with the database by equivalence, and the mode SDCs were not read back.
- The 70% limit rests on this one database. The ECO database will have a similar tree, but the check has not been
  run on it.
