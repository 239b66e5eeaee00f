eco-01: fixes from signoff-01 on the routed database
====================================================

``flow/zionsville/eco.tcl`` at commit b6122cd, on route-02's routed
database, with the final stage taking its result from 7d3672d on. Judged by
``signoff run --only slack,clocks,electrical,constrained,routing,antenna,placement``
(its own output folder); drc, lvs, power, IR and the function checks were
not run on it.

Edits, all by script:

- one ``sg13g2_dlygate4sd1_1`` ahead of each ``tx_en`` and ``tx_d`` pad;
- one ``sg13g2_dlygate4sd3_1`` ahead of each chain's first scan cell;
- four ``sg13g2_dlygate4sd3_1`` ahead of each receive and auxiliary input
  register, for shift-mode hold (the data inputs keep their hold checks);
- the transmit clock leaves upsized to ``sg13g2_buf_8``;
- the video tree's root split into two buffers of eight loads;
- ``repair_design``, then setup and hold repair in the func mode, from the
  stage's own extraction (47 buffers for slew and capacitance, 36 cells
  upsized, 38 hold buffers).

Routing only the changed nets failed (DRT-1010 three times, then 585,068
violations in the first pass; record route-02). The stage now clears every
signal wire and routes again from the guides: 0 violations after 2,139 s on
10 threads, then two antenna rounds (28, then 2 nets), 3,619 s in all.
Cells and macros fill 53.83% of the core.

============================  =======================================  ========================================
item                          signoff-01 (route-02)                    eco-01
============================  =======================================  ========================================
setup, func and bist slow     -1.29 ns, 47 endpoints, TNS -10.69       -1.36 ns, 45 endpoints, TNS -22.29
hold, every mode and corner   -0.44 ns worst (shift, slow)             passes
shift hold, committed SDC     -1.90 ns (aux_d into its register)       passes
tx output hold, fast          -0.05 ns                                 passes
slew, slow                    75 pins, worst 1.137 ns at an SRAM DIN   90 pins, worst 3.347 ns at an SRAM ADDR
capacitance, slow             82 pins, worst 455.5 fF                  82 pins, worst 494.3 fF
fanout                        16 at the video tree's root              passes
clock slew                    182 ps at the transmit registers (typ)   passes
constrained                   port_hold fails (withdrawn exception)    passes
routing                       top_layer (pads' pins, tool row)         top_layer (pads' pins, tool row)
clock insertion, skew slow    2.945 ns, 0.550 ns (own check)           2.942 ns, 0.541 ns (own check)
clock insertion, skew fast    1.378 ns, 0.247 ns (own check)           1.379 ns, 0.252 ns (own check)
============================  =======================================  ========================================

Setup moved to the tile coder's word into the predictor once every net was
routed again, and the SRAM address nets of ``sig_1`` lost their repair: the
stage repairs from its own extraction of route-02's wires, before the
reroute. The next round should repair once more after routing, from
signoff's parasitics.
