Power grid: the VSS step beside the notch
=========================================

Target: static drop within 2% a rail at 1.25 times the heavier of the
functional and the scan-shift peaks, with each rail fed at its five points.

The layout flow's placed estimate (run trial3) read 145 mV on VSS at
(1754, 1206) um, in the channel between the transmit quad and the notch,
against 44 mV on VDD. ``check_power_grid -net VSS`` found every shape
connected. Two causes came out of the database and of the analysis's own
SPICE view (``write_pg_spice``):

- In that channel each VSS rail had one via stack, at x = 1,834.6 um. The
  next VSS strap to the west ran over the quad's keep-out, where the rows
  stop, so 70 rails hung from one stack with 93.2 um to their far end. VDD
  rails there crossed two straps.
- The analysis cuts a rail where two cells' supply stubs are out of line. At
  x = 1,822.40 um two stubs are 5 nm apart, and the sliver became a 164 ohm
  resistor in series with the rail::

      Node_Metal1_1822400_1205820 Node_Metal1_1822405_1206420 164.08

  All the current of the rail's west 80 um crossed it, because the rail was
  fed from one side only. There are 6,810 such slivers on VSS, harmless
  where a rail is fed from both sides.

The resizer's buffers also had no supply connection (8,741 of them in the
placed database), so their current was missing from the estimate. The flow
now runs ``global_connect`` after placement repair, the tree and the filler.

Fix: TopMetal1 straps of 5 um every 50 um a net instead of 10 um every
100 um, the same share of the layer. Every rail then meets both nets within
50 um, and none hangs from a single stack. The shift-peak check
(``scripts/ir_shift_peak.tcl``, typical corner, scan shift of random data
with the clock gates open, kit resistances) on the placed database:

================================ ================= ==================
Grid                             VDD at 1.25 times VSS at 1.25 times
================================ ================= ==================
10 um every 100 um (trial3)      17.1 mV           29.7 mV (fails)
5 um every 50 um                 14.3 mV           15.2 mV
5 um every 50 um, one feed point 78.9 mV           74.5 mV (bad input)
================================ ================= ==================

Shift power there was 65.4 mW (81.7 mW at 1.25 times): 27.7 mW sequential,
33.5 mW combinational, 1.1 mW clock and 3.0 mW macros, before the clock
tree. The limit is 24 mV. The last row feeds each rail only at its
westmost point, the check's bad input, and fails as it must. These figures
rest on typical-only SRAM power and are estimates. The routed figures are in
the sign-off record.
