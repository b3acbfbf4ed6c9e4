IR1: static drop of the floorplanned grid
=========================================

``make ir`` (flow/ir.tcl) on the power grid of commit 40d0aaf's floorplan, before placement. The grid has M1 and M2
rails, M5 and M6 straps at 5.4 um, M7 at 10.8 um, and an M8 and M9 mesh of 1.6 um straps at 5.4 um. The supply
is 0.63 V (the slow corner), fed at the ends of the M9 straps on the north and south edges. The load is the stated
SRAM power (1.2 mW per 128x64, 2.5 mW per 64x256, 5 mW per 256x256, 34.6 mW in all) and an estimate of 45 mW of
logic, spread evenly over the 7,280 tap cells since no cell is placed yet.

.. code-block:: text

   VDD: Worstcase IR drop: 2.90e-02 V
   VSS: Worstcase IR drop: 2.98e-02 V
   worst drop 29.80 mV, 4.73% of the supply

The specification allows 3.0%, so this is a miss as measured. How far the figure can be trusted:

- analyze_power_grid gave the same drop (0.96 V) for any load once an SRAM was on the net, 45 uW and 3 W alike.
  The script therefore takes the SRAMs out and puts each one's power on the taps within 10 um of it. The worst
  point lies beside the north-east egress macro, where 5 mW lands on a few taps, so the figure overstates the drop
  that the macro's own pins would draw. With the logic load alone the drop was 9.8 mV (1.6%) in an earlier run of
  the same script.
- M8 and M9 carry no resistance in the platform, so the script sets the extraction rules' 8.4e-3 and 8.9e-3 ohm a
  square. The sign-off tool uses its own values.
- The logic power is an estimate, not the workload's activity.

The sign-off ir check on the routed design, with the workload's power, decides the item. Until then it stays open.
