signoff-07: the closure pass on the 2,782.08 um outline
=======================================================

The full sign-off run on post-05 (commit e6e6f12 for the flow and RTL),
started by ``make signoff SIGNOFF_FLAGS=--record`` with ``-j 8`` on cores 0
to 13 once the GDS was written. Beside it ``signoff/zionsville_bist.toml``
ran the power and ir checks on the BIST workload (PARTIAL, both pass), and
the project's own checks ran afterwards. The main run took about 38 minutes,
DRC 1,731 s and LVS 2,176 s of it.

.. code-block:: text

   SIGNOFF FAIL zionsville (not signed off): 24 passed; failed: drc, slack,
   clocks, electrical; open: routing; not applicable: frozen, rebuilt,
   levels, faults, record

Each class of miss that signoff-06 left is taken in turn. Four of them
closed; the fixes for two brought misses of their own, and all of these are
addressed by commit ad86851, which has not yet been through a sign-off run.

Closed
------

- **Clock tree fanout.** No clock net drives more than 8 loads. The tree
  stage splits any net over 8 behind buffers of its driver's size; on this
  placement the builder left none (grt-02 split 16).
- **Transition.** No pin over its limit at any corner: the worst at fast is
  ``rtx_0`` ``A_DIN[13]`` at 0.340 ns against 0.38. Repairs after the tree
  use no buffer below ``sg13g2_buf_4`` and no delay cell as a buffer, with
  15% slew and capacitance spare, and the post-route stage buffered 173 SRAM
  pins.
- **Shift-mode hold.** Met at every corner (worst +0.029 ns at fast, +0.139
  ns at slow, neither on a scan input), with five delay cells on each scan
  input and 0.1 ns of hold margin in repair.
- **Supply EM and IR, both workloads.** EM passes at 1.25 times the current
  (worst VDD Metal1 42.5% on the peak workload, 42.9% on BIST; VSS at most
  35.2%), and IR drops at most 0.37% at 1.25 times. These figures come from
  the ring joins as built in this run, which were wrong (see DRC below), so
  they are not the grid's final ones.
- **Reset X, scan shift, outline.** The reset X check passes in func, shift
  and bist on the final netlist, scan shift passes through all 8 chains
  (1,010 and 1,011 cells), and utilisation is 52.71% by signoff and 52.67% by
  the floorplan check on the 2,782.08 um core (die 3,460 um, the goal's
  11,971,600 um2).

Still open, or new
------------------

- **DRC: TM2.b at 80 places, TM2.bR at one.** The ring join step took the
  pads' own TopMetal2 straps into the ring for core stripes and drew them on
  across the whole core, 0.67 um from the next stripe:

  .. code-block:: text

     TM2.b edge-pair: (319.056,2832.66;342,2832.66)|(342,2833.33;320.94,2833.33)
     VDD STRIPE x 326.940..3136.020 y 2819.330..2832.660   (pad strap drawn on)
     VDD STRIPE x 320.940..3130.020 y 2833.330..2841.660

  LVS passed because the bars belong to the stripes' own nets. Fix: only
  stripes that lie inside the ring are joined.
- **Setup at slow, -0.041 ns at 2 endpoints** (func and bist),
  ``vid_g[4]`` into the scan input of ``u_descriptors.oldest[12]``: the
  fifth ``sg13g2_dlygate4sd3_1`` on each scan input also delays the scan
  path that func mode times into the first scan cell. Fix: the fifth cell is
  a ``sg13g2_dlygate4sd1_1``; shift hold had 0.139 ns or more to spare.
- **Output hold at fast, -0.060 ns at 7 of 12 transmit outputs** (worst
  ``tx_d[4]``), against +0.006 ns in signoff-06 with the same ``sg13g2_buf_2``
  at each pad. Fix: a ``sg13g2_dlygate4sd1_1`` at each ``tx_en`` and
  ``tx_d`` pad.
- **Clock transition at typ, 306.21 ps at 11 pins** (worst
  ``strip_b_blue.mismatch_byte[3]/CLK``), and **own clock skew 0.737 ns at
  slow** (latest 3.016 ns at ``change_table.entry_signature[29]``, earliest
  2.279 ns at ``strip_a_red.mismatch_byte[4]``; typ 0.545 ns and fast
  0.439 ns pass). The builder had hung five registers straight on a level-8
  buffer 470 um away (``clkbuf_8_0__f_clock_trunk_5``), so they skip a level
  and sit at the end of a long wire. With the balance reference at the 98th
  percentile such nets were no longer buffered. Fix: every register group on
  a net that also drives tree buffers gets its own ``sg13g2_buf_4``.
- **Capacitance at slow, 65.61 fF against 64** at ``sig_0`` ``A_DOUT[45]``,
  which the post-route stage's 50 fF threshold did not reach before
  rerouting. Fix: SRAM outputs over 40 fF get a buffer.
- **Routing, top_layer.** The ``tool:`` row, unchanged: 62 signal ports on
  the bond pads' TopMetal2.

Figures
-------

=======================================  ========================  ========================
figure                                   signoff-06 (post-04)      signoff-07 (post-05)
=======================================  ========================  ========================
core / die (um)                          2,812.32 / 3,490          2,782.08 / 3,460
utilisation (signoff)                    51.83%                    52.71%
setup WNS func slow / typ / fast         +0.074 / +1.331 / +2.059  -0.041 / +1.246 / +1.998
hold WNS func slow / typ / fast          +0.122 / +0.070 / +0.006  +0.139 / +0.052 / -0.060
setup / hold shift slow                  +3.259 / -0.054           +4.615 / +0.139
transition pins over, slow / typ / fast  32 / 3 / 2                0 / 0 / 0
capacitance pins over, slow              3                         1
clock nets over 8 loads                  16                        0
clock transition at typ                  339.67 ps, 4 pins         306.21 ps, 11 pins
clock insertion / skew slow (own)        2.933 / 0.432 ns          3.016 / 0.737 ns
DRC markers                              0                         81
LVS                                      25 of 25                  25 of 25
EM worst, peak (own)                     84.9% VDD Metal1          42.5% VDD Metal1
IR at 1.25 x, peak (own)                 0.872% VDD                0.366% VDD
power, peak / BIST                       96.7 mW / --              87.1 mW / 82.3 mW
reset X shift (own)                      fail                      pass
scan shift (own)                         8 x 1,005                 4 x 1,010, 4 x 1,011
logic cells                              52,003                    52,180
=======================================  ========================  ========================

Not run on this database: the hand-off views were built and read back
(``make handoff``, 12 of 12 read-backs pass, nine spoiled copies caught) and
the pinout written from it, and ``make bist-gates`` passed on its netlist;
``signoff run --release`` was not run.
