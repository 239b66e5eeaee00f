Runs
====

Each row is one run of the flow, named after the last stage it reached and
a sequence number. The commit is the one the flow scripts came from; a plus
sign marks a run on uncommitted changes to that commit, whose fix landed in
the next commit listed. A run that decided something has a record beside
this file.

Figures are read at the slow corner (1.08 V, 125 C) with 5% derates and the
SDC's uncertainty, in the func mode unless noted:

- WNS and TNS: setup, over every path group. Up to place-09 before the clock
  tree (ideal clocks, placement parasitics); for routed runs signoff's, with
  extracted parasitics and propagated clocks.
- hold: the worst hold slack, with ideal clocks up to place-09; for routed
  runs signoff's worst over every mode and corner.
- overflow: before routing, the global placer's final weighted congestion;
  after global routing, the router's overflow.
- DRC: the router's violations, once the design is routed.
- area: standard cells and macros over the core area.

========  ========  =================  ==========  ========  ========  =========  ========  ===  =====
run       commit    netlist            stage       WNS (ns)  TNS (ns)  hold (ns)  overflow  DRC  area
========  ========  =================  ==========  ========  ========  =========  ========  ===  =====
pdn-01    166450f+  trial, 12 macros   pdn         --        --        --         --        --   --
place-01  166450f+  10 macros, 35,018  place       -2.80     -624.6    -0.49      1.106     --   41.1%
place-02  166450f+  10 macros, 26,854  place       -9.32     -5515.8   --         1.087     --   40.5%
place-03  977eb7a   10 macros, 26,854  place       -1.56     -26.7     -0.48      1.087     --   40.6%
place-04  2d686d2   10 macros, 26,854  place       -1.56     -26.7     -0.48      1.087     --   40.6%
place-05  f8f3480   10 macros, 26,854  place       -0.16     -0.8      -0.47      --        --   40.5%
place-06  f8f3480   12 macros, 52,829  place       -0.13     -0.5      --         --        --   51.8%
place-07  f8f3480+  12 macros, 51,925  place       -0.21     -0.3      -0.55      --        --   51.7%
ci-01     a2f8e6e   12 macros, 51,925  lean place  --        --        --         --        --   50.9%
place-08  10ab48c   12 macros, 51,925  place       -0.21     -0.3      -0.55      --        --   51.7%
place-09  897f3ed+  12 macros, 51,925  place       -0.47     -0.5      --         --        --   51.8%
route-01  fb4ad91+  12 macros, 51,925  route       --        --        --         0         0    53.4%
route-02  2d70040   12 macros, 51,925  route       -1.29     -10.69    -0.44      0         0    53.8%
eco-01    b6122cd   12 macros, 51,925  eco route   -1.36     -22.29    met        --        0    53.8%
cts-02    2d70040   12 macros, 51,925  cts         -0.47     -2.09     0.02       --        --   53.7%
post-01   b4821c4   12 macros, 51,925  post-route  -0.46     -6.62     met        --        0    53.9%
post-02   0035333   12 macros, 51,925  post-route  -0.53     -7.49     met        --        0    53.9%
grt-01    561047f   12 macros, 52,003  grt         --        --        --         903       --   51.6%
post-03   52f50a1   12 macros, 52,003  post-route  -1.01     -21.86    -0.46      0         0    51.8%
post-04   be9c60e   12 macros, 52,003  post-route  +0.07     0         -0.05      --        0    51.8%
grt-02    a4ee762+  12 macros, 52,003  grt         -0.97     --        --         121       --   53.2%
grt-03    f794574   12 macros, 52,003  grt         -0.69     --        --         0         --   53.0%
post-05   e6e6f12   12 macros, 52,180  post-route  -0.04     -0.05     -0.06      0         0    52.7%
post-06   30d855f   12 macros, 52,180  post-route  -0.14     -0.15     +0.02      0         0    52.7%
post-07   dcb4aba   12 macros, 52,180  post-route  +0.01     0         +0.01      0         0    52.8%
post-08   da54879   12 macros, 52,180  post-route  +0.06     0         +0.01      0         0    52.8%
post-09   2df4f51   12 macros, 52,180  post-route  -0.08     --        --         --        --   --
post-10   1614e0c   12 macros, 52,180  post-route  -0.10     --        --         0         0    52.8%
post-11   38566f0   12 macros, 52,180  post-route  +0.28     0         +0.01      0         0    52.9%
post-12   38566f0   12 macros, 52,180  post-route  +0.20     0         -0.01      0         0    52.9%
post-13   38566f0   12 macros, 52,180  post-route  +0.28     0         +0.01      0         0    52.9%
post-14   7b03cb0   12 macros, 52,180  post-route  +0.06     0         +0.01      0         0    52.8%
post-15   aabd260   12 macros, 52,180  post-route  +0.13     0         -0.27      0         0    --
post-16   709e38d   12 macros, 52,180  post-route  +0.14     0         +0.01      0         0    52.9%
post-17   709e38d   12 macros, 52,180  post-route  +0.20     0         +0.02      0         0    52.9%
post-18   5fe6460   12 macros, 52,180  post-route  +0.26     0         +0.01      0         0    --
post-19   78696d1   12 macros, 52,180  post-route  +0.29     0         +0.01      0         0    52.9%
post-20   78696d1   12 macros, 52,180  post-route  +0.04     0         +0.02      0         0    52.9%
post-21   65e4997   12 macros, 52,180  post-route  +0.26     0         +0.02      0         0    52.9%
post-22   65e4997   12 macros, 52,180  post-route  +0.27     0         +0.01      0         0    52.9%
post-23   65e4997   12 macros, 52,180  post-route  +0.27     0         +0.01      0         0    52.9%
post-24   5659714   12 macros, 52,180  eco         --        --        --         --        0    --
post-25   2b307b4   12 macros, 52,180  post-route  --        --        --         0         0    52.9%
eco-02    9386b3f+  ECO, +3,735 cells  hold route  -1.75     -63.93    --         0         0    53.2%
eco-03    34b8345   ECO, +3,735 cells  close       +0.18     0         +0.02      0         0    53.2%
post-26   9e9577f   12 macros, 52,180  post-route  --        --        --         0         0    52.9%
eco-04    56be069   ECO, +3,736 cells  close       --        --        --         0         0    53.3%
eco-05    57002da   ECO, +3,736 cells  clock       --        --        --         0         0    53.2%
eco-06    ce070c2   ECO, +3,736 cells  clock       --        --        --         0         0    53.2%
eco-07    8a4cc17   ECO, +3,736 cells  final       +0.20     0         +0.02      0         0    53.2%
eco-08    aebfe36   ECO, +3,736 cells  final       --        --        --         0         0    53.2%
eco-09    f888b30   ECO, +3,736 cells  skew        --        --        --         0         0    53.2%
eco-10    35bbf04   ECO, +3,736 cells  slew        --        --        --         0         0    53.2%
post-27   65749da   12 macros, 52,180  post-route  --        --        --         0         0    52.9%
eco-11    73dd595   ECO, +3,726 cells  final       -1.58     -22.36    +0.01      0         414  53.3%
eco-12    8aac024   ECO, +4,390 cells  final       +0.107    0.00      +0.024     0         0    53.3%
post-28   2f1edd4   12 macros, 52,180  post-route  --        --        --         0         0    52.9%
eco-13    2f1edd4   ECO, +4,390 cells  final       +0.107    0.00      +0.024     0         0    53.3%
eco-14    2f1edd4   ECO, +4,390 cells  final       --        --        --         0         0    53.3%
post-29   7c84ce0   12 macros, 52,180  post-route  --        --        --         0         0    52.9%
rules-01  2113b22+  rules on post-29   rules       --        --        --         --        0    52.9%
eco-15    2113b22   ECO, +4,451 cells  final       +0.107    0.00      +0.024     0         0    53.3%
========  ========  =================  ==========  ========  ========  =========  ========  ===  =====

Instances are counted as synthesized, or after the floorplan's buffer
removal from place-02 on. pdn-01 ran on a trial netlist with all twelve
SRAMs behind stub units, before the memory units had landed. The outline
was a die of 3,369 um and a core of 2,691.36 um square up to place-05, and
a die of 3,430 um and a core of 2,751.84 um from place-06 to post-02, a
die of 3,490 um and a core of 2,812.32 um from grt-01 to post-04, and the
outline fixed at RTL freeze, a die of 3,460 um and a core of 2,782.08 um,
from grt-02 on.

- pdn-01: ``pdngen`` stopped in its channel repair with Metal5 in the core
  grid; the grid is built in two passes (record pdn-01).
- place-01: the legalizer failed in the bank channels on their partial
  blockages, which now end with global placement (record place-01).
- place-02: synthesis buffers removed; the supply check caught the kept
  clock buffer without supplies, and slack fell to -9.32 ns on
  ``repair_design``'s trees (record place-02).
- place-03: setup repair after the electrical repair (record place-02).
- place-04: four delay cells on each scan input in place of three, 2.2 ns at
  slow. In shift mode the worst setup is -8.86 ns on ``tx_clk``, the core
  clock taken as data through the unbuffered clock net, and ``rst_n`` misses
  its 10 ns bound by up to 1.56 ns at 1,631 registers; both wait for the
  clock tree and the reset tree.
- place-05: timing-driven global placement (record place-05).
- place-06: the full netlist; the outline grows and the floorplan check
  follows the floorplan's own cell figure (record place-06).
- place-07: the same flow on a smaller packetizer. In shift mode ``rst_n``
  again misses its bound, by 1.53 ns at 1,484 registers.
- ci-01: CI places without timing-driven placement and repair (record
  ci-01); its slack is not a placement figure and is left out.
- route-01: the first clock tree (own trunk at 350 um, tree at 250 um)
  through detailed routing, which ended clean and was lost in antenna
  repair (records cts-01 and route-02).
- route-02: the balanced tree at 500 um, routed clean and streamed with seal
  ring and fill; its figures are signoff-01's (records cts-01, route-02 and
  signoff-01).
- eco-01: the fixes from signoff-01 as a scripted stage on route-02, routed
  again from the guides; hold, clock slew and the constraints pass, setup
  and the SRAM pins' slew do not (record eco-01). signoff-02 is the first
  complete sign-off run, on eco-01 (record signoff-02), and gds-02 the fill
  that passes the density rules on it (record gds-02).
- post-01: eco-01 repaired again from its extraction at the slow corner
  alone, with a 1 ns transition target, and routed again; signoff-03 is
  the full sign-off run on it (records post-01 and signoff-03).
- post-02: the same with a buffer beside each SRAM input over its limit;
  signoff-04 is the full sign-off run on it, with the fill of gds-02
  (records post-01 and signoff-04).
- grt-01: the second pass without the 1 ns placement target, on eight
  threads; global route overflowed (903) where post-03 did not, and its
  repair there ran without end, so it was stopped (record grt-01).
- post-03: the second pass from an empty build folder, with equal
  registers kept apart, the 2,812.32 um core and a 1 ns transition target
  at placement; signoff-05 is the full sign-off run on it: rtl, DRC and LVS
  pass, setup, hold, clock slew and fanout do not (records post-03 and
  signoff-05).
- post-04: post-03's post-route stage again, with no repair buffer under
  ``sg13g2_buf_4``, a delay cell on each video input register and a buffer
  on each transmit pad; signoff-06 is the full sign-off run on it: setup
  met, one shift hold endpoint, transition, fanout and clock transition
  open (records post-04 and signoff-06).
- grt-02: the closure flow on the outline fixed at RTL freeze, with the
  second pass's RTL; 121 overflows at the 40 um gap between the east
  column's second and third pairs (record grt-02).
- grt-03: that gap at 90 um and the TopMetal2 stripes joined to the ring;
  no overflow, and no clock net over 8 loads (record grt-03).
- post-05: the closure pass from an empty build folder, on the new RTL;
  signoff-07 is the full sign-off run on it: LVS, EM, IR, transition and
  fanout pass, DRC fails on ring joins drawn from the pads' straps, and
  setup at two scan inputs, transmit output hold at fast, clock transition
  at typ, one SRAM output's capacitance and the own clock skew at slow are
  open (records post-05 and signoff-07).
- post-06: post-05 again from an empty build folder with signoff-07's
  fixes; signoff-08 is the full sign-off run on it: DRC, LVS, clocks, hold,
  EM and IR pass, and setup at three scan inputs, one SRAM input's
  transition, one SRAM output's capacitance and the own clock skew at slow
  are open (records post-06 and signoff-08).
- post-07: chains start on the video input registers, SRAM pins are also
  picked for a buffer by distance, and tree buffers set on macros move to
  their loads. Judged by ``signoff run --only slack,electrical`` and the
  own clock check alone: setup, hold and the clock skew pass, and two SRAM
  data pins driven from behind their macro do not (record post-07).
- post-08: post-07 again from an empty build folder, with a pin buffer for
  every SRAM pin whose other end lies behind its macro. signoff-09 is the
  full sign-off run on it: SIGNOFF OPEN with the ``tool:`` row on the
  routing check's top layer alone, and every own check passes (records
  post-08 and signoff-09).
- post-09: eight threads, with the SRAM clock arrival and read cone rules;
  setup at slow -0.075 ns on ``sig_2`` and the own clock skew at 0.701 ns
  (record post-09).
- post-10 to post-13: drivers on the SRAM read cones' long nets and
  post-route repair on sign-off's slow parasitics. post-10 missed setup on
  a logic path, post-11 (14 threads) and post-12 (eight) kept every SRAM
  read at 0.306 ns or more, post-12 missed hold at fast by 0.011 ns, and
  post-13, post-11 rebuilt from a clean clone, missed the own clock skew
  at slow (0.639 ns). The flow went back to release 1.0's (record post-10).
- post-14: release 1.0.1, ``make signoff`` at the defaults from a clean
  clone; signoff-10 is its sign-off run (record release-1.0.1).
- post-15: macro clock branches at the early side of the tree, with the
  read cones and slow post-route parasitics back; hold failed at SRAM
  inputs at sign-off (record post-15).
- post-16: post-15's folder with the post-route stage's SRAM input delay
  cells; slack passes at 14 threads, ``sig_2``'s reads at 0.138 ns; post-16
  area from the post-route stage (record post-15).
- post-17: post-16's flow at eight threads from a clean clone; slack passes
  with every SRAM read at 0.204 ns or more (record post-15).
- post-18: trial on branch ``post-18-trim``, not on main: post-16's folder
  with the macro branches trimmed on the routed parasitics; slack passes
  with every SRAM read at 0.264 ns or more, hold at fast +0.006 ns; no full
  sign-off (record post-15).
- post-19: the macro clock branches trimmed at the ECO stage on the first
  routed parasitics, in post-16's folder; slack passes with every SRAM read
  at 0.291 ns or more (record post-19).
- post-20: the same at eight threads in post-17's folder; slack passes at
  +0.036 ns on a logic path behind a one-drive buffer that the reroute
  slowed (record post-19).
- post-21: post-20's folder with one-drive buffers on long nets upsized
  before the post-route repair; slack passes at +0.259 ns, every SRAM read
  at 0.321 ns or more (record post-19).
- post-22: release 1.0.3, ``make signoff`` at the defaults from a clean
  clone; signoff-12 is its sign-off run (records post-19, release-1.0.3).
- post-23: 65e4997 in post-19's folder; final.gds repeats post-22's byte
  for byte (record post-19).
- post-24: the ECO script's header comment corrected, in post-23's folder;
  the ECO database and final.gds are post-23's byte for byte (record
  post-19).
- post-25: the locked base (2b307b4) from an empty folder in the release
  1.1 clone; drt database and final.gds equal release 1.0.3's byte for byte
  (record eco-02).
- eco-02: the first sequence-restart ECO round, to the hold stage; setup
  at slow -1.75 ns after the hold stage's whole-die reroute (record
  eco-02).
- eco-03: eco-02 with the close stage; setup and hold pass in every mode
  and corner, parasitics, power and a clock leaf's transition do not
  (signoff-13, record eco-02).
- post-26: the locked base from an empty folder in the release 1.1 clone
  (9e9577f); final.gds equals release 1.0.3's byte for byte (record
  release-1.1).
- eco-04: new flip-flops under the base's escaped names and a clock stage
  after close; the clock stage stopped on an SRAM branch already at
  sg13g2_buf_16, and two leaves read 222.8 and 204.2 ps at typ, since the
  patch hung new flip-flops at their estimated places, up to 700 um from
  their leaf (record release-1.1).
- eco-05: new flip-flops hung once placed; sign-off's parasitics, power,
  IR and clocks pass (run quick), three pins at 3.17 ns of transition at
  slow behind a net routed 918 um round an SRAM (record release-1.1).
- eco-06: a slew stage after close; its repair_design left that net at
  2.90 ns (record release-1.1).
- eco-07: the slew stage buffers such a net at its driver; release 1.1's
  build (signoff-14, record release-1.1).
- eco-08: a second build of the round at aebfe36 in another folder on
  post-26's base (record release-1.1).
- eco-09: the round keeps 1.0.3's clock wires; the skew stage stopped it
  at 0.614 ns of skew at slow (record eco-09).
- eco-10: widened clock copies on Metal3 to Metal5 and repairs of new
  nets on placement estimates; the slew stage stopped it with two pins
  over after two rounds (record eco-09).
- post-27: the locked base from an empty folder for release 1.1.1; its GDS
  is release 1.0.3's (record eco-11).
- eco-11: the round with the strip writer's mend, signed off as
  signoff-15. Clock skew 0.584 ns at slow, but 129 shorts between kept
  clock wires and signal wires along the trunk and a setup miss through
  three one-drive fanout buffers (record eco-11).
- eco-12: the round with the router's view mended, setup resized on the
  slew stage's wires and a timing ECO stage on the routed database,
  signed off as signoff-16: clock skew 0.436 ns at slow, no router
  violation, DRC and LVS clean; only the record check failed, on the count
  of excepted endpoints. Once recorded, signoff-17 ends SIGNOFF OPEN on the
  routing tool row alone (record eco-12). Its hold and close stages ran at
  51e11b2, its slew and clock stages at 2c7c947.
- post-28: the locked base from an empty folder in the release 1.1.1
  clone (2f1edd4), built by ``make signoff-restart``; its GDS, streamed
  from a copy of its folder, is release 1.0.3's (record release-1.1.1).
- eco-13: release 1.1.1's build, the round in the same ``make
  signoff-restart`` on post-28; final.gds is eco-12's byte for byte, and
  signoff-18 on it ends SIGNOFF OPEN on the routing tool row alone (record
  release-1.1.1).
- eco-14: a second build of the round at 2f1edd4 in another folder on a
  copy of post-28's base; final.gds, final database and netlist equal
  eco-13's byte for byte (record release-1.1.1).
- post-29: the locked base from an empty folder at 7c84ce0 (``make gds``);
  its GDS is release 1.0.3's, and streamed again at 2113b22 with the
  mended fill it is 657bbc2251eab8ebc1dd2decf83c7ca5. ``make kit-rules``
  and ``make antenna-strict`` fail on it (record release-1.1.2).
- rules-01: the kit rules stage on a copy of post-29's final database, at
  three threads, before it was committed; its GDS passes both checks
  (record release-1.1.2).
- eco-15: release 1.1.2's build, ``make restart`` on post-29 with 2113b22's
  build inputs; signoff-19 on it ends SIGNOFF OPEN on the routing tool row alone, extra
  rules included (record release-1.1.2).
- cts-02: route-02's tree database timed with the slow corner alone and
  placement parasitics; every mode within 5% of the period (record cts-02).
- place-08: two delay cells after each transmit register. Output setup to
  ``tx_clk`` keeps 0.06 ns with ideal clocks, before the forwarded clock's
  latency of about 3.7 ns through its gate and pad is counted.

.. image:: routed.png
   :width: 400

The first picture shows the GDS of the latest full sign-off run (see the
README) with the platform's layer colours, fill and seal ring included
(``make routed-picture``).

.. image:: placed.png
   :width: 400

The second shows place-08: pads (tan, bond pads lighter), SRAMs (blue),
standard cells (grey) and the TopMetal straps (pink). It is generated by
``make layout-picture`` from the place stage's database.
