signoff-08: the closure pass with signoff-07's fixes
====================================================

The full sign-off run on post-06 (commit 30d855f), started by
``make signoff SIGNOFF_FLAGS=--record`` with ``-j 8`` on cores 0 to 13,
beside the BIST workload's power and ir run, followed by the own checks.
About 36 minutes (DRC 1,615 s, LVS 1,943 s).

.. code-block:: text

   SIGNOFF FAIL zionsville (not signed off): failed: slack, electrical;
   open: routing; DRC 3 of 3, LVS 25 of 25, clocks 27 of 27 items passed

What closed against signoff-07
------------------------------

- **DRC**: no marker. The ring joins now take core stripes alone and keep
  TopMetal2 spacing (34 ends joined, 9 left out).
- **Clock transition**: met at every corner. The registers hung on mixed
  tree nets each got a buffer (60 in 53 nets).
- **Transmit output hold**: +0.019 ns at fast with a ``dlygate4sd1_1`` at
  each pad (-0.060 in signoff-07).
- **EM and IR on the corrected grid**: EM worst 44.5% (VSS Metal5) at 1.25
  times on both workloads, VDD at most 40.9% (Metal1); IR at 1.25 times
  VDD 0.506% and VSS 0.499% on the peak workload, 0.505% and 0.497% on
  BIST.

.. code-block:: text

   ir_check VDD: 0.405% at the workload's power, 0.506% (6.1 mV) at 1.25 times, ok,
            worst at u_core.u_packetizer.u_descriptors.start_word[61][5]_27199
   ir_check VSS: 0.400% at the workload's power, 0.499% (6.0 mV) at 1.25 times, ok,
            worst at clkbuf_leaf_664_clock_trunk_5
   em_check PASS (peak): worst VSS Metal5 at 44.5% of its DCCURRENTDENSITY at
            1.25 times the workload's current (limit 60%)

Still open
----------

- **Setup at slow, -0.138 ns at 3 endpoints** in func and bist, all scan
  inputs: ``vid_g[4]`` into the scan input (SCD) of
  ``u_descriptors.oldest[12]``. In func mode the path from a ``vid_g`` pad
  through its five scan-input delay cells into the first scan cell's SCD is
  timed against ``clk_core``, although ``scan_en`` is held 0 there and the
  flop never selects SCD. A smaller fifth cell did not hold it: the
  routed path moved by more than the 0.25 ns the cell saved (-0.041 ns in
  signoff-07). Shift hold has 0.159 ns or more at slow. The
  cause is the same delay serving two modes; it needs either the delay
  moved off the func-timed segment or a written exception with its proof,
  neither of which was made.
- **Transition at slow, 0.616 ns against 0.595 at** ``sig_1`` ``A_ADDR[8]``,
  and **capacitance, 65.44 fF against 64 at** ``sig_0`` ``A_DOUT[45]``. The
  post-route stage picks SRAM pins on the parasitics of the database before
  its full reroute, and these two pins were under its thresholds then and
  over the limits after it.
- **Own clock skew 0.752 ns at slow** (latest 3.075 ns at
  ``sig_1.mismatch_byte[7]``, earliest 2.322 ns at
  ``u_palette.colours[118]``); typ 0.553 ns and fast 0.432 ns pass, and
  insertion is within 3.5 ns everywhere. The balance step judges leaf
  arrivals on placement parasitics, whose spread is not the routed one, and
  against the 98th percentile it leaves the latest 2% of leaves late; the
  earliest sinks are registers of the tile coder's palette. The cause was
  not traced further.
- **Routing, top_layer**: the ``tool:`` row, unchanged.

Figures
-------

==================================  ========================  ========================
figure                              signoff-07 (post-05)      signoff-08 (post-06)
==================================  ========================  ========================
setup WNS func slow / typ / fast    -0.041 / +1.246 / +1.998  -0.138 / +1.194 / +1.967
hold WNS func slow / typ / fast     +0.139 / +0.052 / -0.060  +0.159 / +0.099 / +0.019
setup / hold shift slow             +4.615 / +0.139           +4.686 / +0.159
hold shift typ / fast               +0.089 / +0.029           +0.099 / +0.030
transition pins over, slow          0                         1
capacitance pins over, slow         1                         1
clock transition at typ             306.21 ps, 11 pins        met
clock insertion / skew slow (own)   3.016 / 0.737 ns          3.075 / 0.752 ns
clock skew typ / fast (own)         0.545 / 0.439 ns          0.553 / 0.432 ns
DRC markers                         81                        0
LVS                                 25 of 25                  25 of 25
EM worst at 1.25 x (own)            42.9%                     44.5%
IR at 1.25 x, VDD peak / BIST       0.366% / 0.366%           0.506% / 0.505%
power, peak / BIST                  87.1 / 82.3 mW            87.2 / 82.4 mW
utilisation (signoff / own)         52.71% / 52.67%           52.72% / 52.68%
reset X, scan shift (own)           pass, pass                pass, pass
==================================  ========================  ========================

signoff-07's EM and IR figures came from a grid with the faulty bars across
the core; signoff-08's are the corrected grid's. Not run on this database:
``make handoff``, ``make pinout`` (its pads are post-05's, placed by the
same floorplan) and ``make bist-gates``; ``signoff run --release`` was not
run.
