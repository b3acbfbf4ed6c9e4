IR2: grid near the tracker banks
================================

Sign-off's ir check on R9 reads 4.09% on VDD (28.7 mV at 0.7 V, at u_tracker/bank[3]) and 3.68% on VSS (25.8 mV, at
bank[5]), fed at the 240 M9 pin shapes on the north and south edges, against 3%. Its load is the workload's power,
167.6 mW, of which each tracker bank draws 7.25 mW, each egress macro 8.4 mW and each string macro 5.7 mW.

Where the drop is
-----------------

Sign-off's VDD.voltage.csv of R9, the worst drop in 20 x 10 um squares (mV), around the tracker row and the middle of
the die:

.. list-table::
   :header-rows: 1

   * - y (um)
     - x 140
     - x 160
     - x 180
     - x 200
     - x 220
     - x 240
     - x 260
     - x 280
     - x 300
   * - 170 to 180
     - 14.1
     - 15.5
     - 17.6
     - 19.4
     - 19.7
     - 19.7
     - n/a
     - 17.0
     - 13.2
   * - 160 to 170 (bank centres)
     - 15.4
     - 21.8
     - 24.1
     - 24.8
     - 28.7
     - 24.6
     - 27.4
     - 23.8
     - 14.6
   * - 150 to 160
     - 16.6
     - 17.2
     - 21.1
     - 20.6
     - 20.9
     - 20.5
     - n/a
     - 18.5
     - 15.6
   * - 90 to 100
     - 21.8
     - 19.9
     - 18.5
     - 18.5
     - 18.5
     - 17.8
     - 17.3
     - 16.6
     - 16.4

Two parts add up. About 20 mV comes from the mesh itself, carrying 240 mA from the two edges: I x R x L / (8 x W)
with M9 (1.35 ohm a square a net at sign-off's 0.401 ohm) and M7 beside it gives about 22 mV in the middle, and the
die's middle (x 140, y 90) already reads 21.8 mV, 3.1%. On top of that the eight banks read 24 to 29 mV at their
centres, 5 to 8 mV over the cells above and below them.

The grid over a bank, from R9's pdn.odb (bank 3 and 5, each 8.36 um wide, R0):

- M5 straps at 5.4 um leave one strap of each net over a bank (bank 5: VDD at x 261.8, VSS at 261.6 um). All of the
  bank's 10 mA goes through that strap and its six M5 to M6 crossings; M4 to M5 vias to the bank's pins: 44 per net
  on bank 5.
- M7 at 10.8 um leaves one strap of each net over a bank, so M6 carries the current sideways to the M5 strap.
- M8 (seven VDD straps across the bank's height) and M9 (three per net within 3 um of the bank) are not the limit.

Fix
---

``flow/pdn.tcl``:

- The tracker banks get a grid of their own (``banks``) with M5 straps of 0.12 um at 2.16 um, four of each net over
  every bank, connected to the bank's M4 pins and to the core M6 straps. pdngen drops the core M5 straps over the
  banks and their halos.
- M7 straps at 5.4 um in place of 10.8 um, which puts two of each net over every bank and adds M7 to the mesh beside
  M9 (M7's share of the north-south conductance goes from 15% to 25%). M7 carried 5.3% of R9's signal demand.
- The feed stays at the M9 edge pins, and M8 and M9 are unchanged.

The grid on the trial floorplan of F1, whose tracker row is R9's (probe of pdn.odb, window of bank 5 plus 3 um):

.. list-table::
   :header-rows: 1

   * - Bank 5, VDD
     - R9 grid
     - IR2 grid
   * - M5 straps over the bank
     - 1
     - 4
   * - M4 to M5 vias
     - 44
     - 176
   * - M5 to M6 crossings
     - 18 in the window (6 on the bank)
     - 24 on the bank
   * - M7 straps in the window, M6 to M7 crossings
     - 1, 6
     - 3, 18

Own figure and sign-off's
-------------------------

``make ir`` loads the grid with the specification's budget (1.2, 2.5 and 5 mW a macro, 45 mW of logic, 80 mW in
all, at 0.63 V), and puts each macro's power on the taps within 10 um of it, since analyze_power_grid gives no
usable figure with a macro on the net (a trial with the macros loaded directly read 960 mV, as IR1 found). It therefore never loads a bank's own M5 straps and pins, which is where sign-off finds the local drop.

.. list-table::
   :header-rows: 1

   * - Database
     - Own figure (ir.tcl)
     - Sign-off
   * - R9 final.odb (routed), ``make ir-db DB=...``
     - no usable figure: -0.67 V worst on VDD, a drop of 1.30 V (206%), the same fault as with a macro on the net
     - 4.09% VDD, 3.68% VSS
   * - F1 floorplan, R9 grid (pdn.odb)
     - 3.59% (22.60 mV at 0.63 V), worst at a tap between banks 4 and 5
     - not run (needs a routed database)
   * - F1 floorplan, IR2 grid (pdn.odb)
     - 3.32% (20.90 mV), average 6.17 mV against 6.94 mV on the R9 grid
     - not run

Sign-off's load is twice the own one, its supply 0.7 V against 0.63 V, and it loads the macros' own pins, so the
two figures are not comparable in size. The own check can show changes of the mesh, not of the grid over the banks.

Not checked
-----------

- Sign-off's ir on the new grid: it needs a routed database, and none was routed with it.
- The kit deck's via rules for the new M5 to M6 crossings over the banks and the denser M6 to M7 and M7 to M8 vias
  (the cut pitches of the core grid are kept).
- The new M7 straps' cost in routing: the trial global route of F1 ran with this grid (M7 17.63% used), but its
  overflow lies elsewhere.
