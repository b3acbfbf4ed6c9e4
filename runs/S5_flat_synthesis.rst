S5: flat synthesis against the inverters after QN-only flops
============================================================

The kit's flop for synthesis (DFFHQNx1) and its scan flop (SDFHx1) have only a QN output, so the mapper puts an
inverter after every flop. Inside a unit the inverter is taken into the next gate. Where the flop's output leaves its
module the hierarchical synthesis cannot do that, and about 15,600 inverters stay in the netlist (run S3).

Run S5 synthesizes the block as one flat module (``make FLAT_SYNTHESIS=1``, which passes ``SYNTH_HIERARCHICAL=0`` to
ORFS) and places it, against the placement of R9 (flow of a71950e, hierarchical). Both at 909 ps, slow corner,
placement estimate, ideal clocks. S5 ran on four threads, R9 on the flow's six.

Names in the flat netlist
-------------------------

Flattening keeps the unit path in the names of registers, clock gates and macros, with ``/`` as separator
(``SYNTH_HIER_SEPARATOR``). OpenROAD reads these as escaped names (``u_egress\/x\[3\]``), and the mapped gates come
out of ABC with no unit at all (``_086760_``). ``flow/unit_names.tcl`` runs after synthesis when the flat setting is
on. It removes the escapes, so that the names equal those that the linker gives the hierarchical netlist, and gives
each mapped gate the unit of the nearest named cell in its fanout. Gates that reach only output ports stay at the top
(888). A gate shared by two units goes to the nearer one, so the cells per unit are close to, not equal to, those of
the hierarchical netlist.

With these names the following ran unchanged:

- ``flow/report_units.tcl`` (per-unit table below).
- ``flow/scan.tcl``: 24,984 flops swapped to SDFH, 16 chains of 1,561 to 1,562.
- ``flow/place.tcl``: the egress guide took 26,534 cells (R9 27,279).
- The clock gate wrappers: all 658 ICGs keep their wrapper paths (``u_desc_queue/slot[2].u_string_gate/u_icg``),
  which the SDC's generated clock on ``u_clock_reset/u_axil_gate/u_icg/GCLK`` needs.
- ``make check-floorplan`` passes on the placed database, and ``check-floorplan-broken`` refuses the rotated macro.
- ``signoff run --only equiv,structure,crossings`` on S5's placed database and synthesized netlist: all three pass
  (equiv 6 of 6 items in 55 s, with scan held at 0).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R9 (hierarchical)
     - S5 (flat)
   * - synthesized cells
     - 104,827
     - 99,169
   * - inverters after synthesis
     - 15,642
     - 10,056
   * - flops after synthesis
     - 25,001
     - 24,988
   * - SLVT cells after synthesis
     - 28,527 (27.2%)
     - 11,438 (11.5%)
   * - area after synthesis, with macros
     - 31,634.9 um2
     - 31,034.4 um2
   * - core (48% utilization)
     - 324.864 x 203.040 um
     - 321.408 x 200.880 um
   * - placed instances (taps)
     - 115,352 (7,280)
     - 111,352 (7,110)
   * - placed inverters, buffers
     - 15,637, 10,088
     - 10,055, 11,522
   * - placed SLVT cells
     - 23,238
     - 7,477
   * - standard-cell area, placed
     - 17,652.9 um2
     - 17,297.9 um2
   * - worst setup slack, placed
     - -88.2 ps
     - -169.3 ps
   * - total negative slack, placed
     - -198.3 ns
     - -954.1 ns

The failing endpoints inside the units grow, from ``placed_path_groups.txt``:

.. list-table::
   :header-rows: 1

   * - Group
     - R9
     - S5
   * - u_tracker to u_tracker
     - 143, -88.2 ps
     - 157, -169.3 ps
   * - u_egress to u_egress
     - 85, -46.6 ps
     - 792, -152.7 ps
   * - u_merge to u_merge
     - 62, -14.9 ps
     - 1,548, -147.8 ps
   * - u_counters to u_counters
     - none
     - 26, -116.5 ps
   * - scan_en to u_egress
     - 3,599, -45.6 ps
     - 8,547, -114.6 ps

Flat mapping removes 5,586 inverters and 5,658 cells in all, but it maps slower logic. The SLVT share falls from 27.2%
to 11.5%, and the worst path (tracker bank 6 read data to ``reverse_record``) now runs through a ripple of nine MAJx2
gates that the hierarchical netlist does not have. Why ABC chooses these on the flat module was not traced.

What is left of the inverters in S5, by what drives them and what they drive:

.. code-block:: text

   flop -> flop              3,197    flop -> port          734
   flop -> logic             2,146    logic -> flop         734
   logic -> logic            1,790    flop -> macro (+logic) 512
   flop -> flop and logic      856

Most of the rest sit between a flop and the next flop, or before a macro or a port, where no gate can take them.
Storing every other flop of such a chain inverted (the inverter moved to the D side, where the driving logic takes
it) would remove most of them. It was not tried, because registers with inverted contents may not be matched by the
register-by-register comparison of sign-off's rtl check.

Decision and what went unchecked
--------------------------------

The default stays hierarchical (``FLAT_SYNTHESIS = 0``): the flat netlist has fewer cells but places 81 ps worse, with
4.8 times the total negative slack. The setting, ``flow/unit_names.tcl`` and the removal of ORFS's synthesis results
when the synthesis stamp changes (ORFS itself would not redo synthesis for a changed setting) are kept so that the
flat flow can be taken up again once its mapping is understood. A hierarchical synthesis with the new Makefile gave
104,827 cells again.

Not run on S5: the clock tree, hold, routing, gate-level simulation, and sign-off's rtl check (started, stopped
unfinished after eight minutes). Nothing was tried to win back the slack, for instance a tighter ABC target or
flattening only the merge and egress datapaths.
