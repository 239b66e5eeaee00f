post-07: signoff-08's three classes, fixed at their causes
==========================================================

A full pass from a clean clone with an empty build
folder, by ``make final gds final-netlist`` on cores 0 to 13 with 14
threads, on commit dcb4aba: post-06's RTL and flow with three fixes, each
for one class that signoff-08 left open. It was judged by
``signoff run --only slack,electrical`` with an output folder of its own,
by the own clock check on that run's parasitics, and by the own scan shift
check. No full sign-off run was made on it: its electrical result called
for one more post-route fix, which post-08 carries.

Causes and fixes
----------------

- **Setup at the scan inputs** (-0.138 ns at slow at ``vid_g[4]``, three
  endpoints, signoff-08). Each chain started on whatever ``clk_core``
  register the location order put first. In func mode the scan input then
  fell under the 10 ns bound of the video-to-core crossing, of which the
  input delay takes 6.5 ns, and the pad and the shift-mode hold delay
  (about 3.3 ns at slow) did not fit in the rest. Fix (``scan.tcl``): each
  chain starts on the video input register that its ``vid_g`` pad drives,
  a ``clk_video`` register, so func times the scan input against the video
  period. In shift the test mux clocks that register from the core pad, so
  the hold delay still serves. The chain lengths stay 4 x 1,010 and
  4 x 1,011.
- **SRAM pins after the reroute** (``sig_1`` ``A_ADDR[8]`` 0.616 ns and
  ``sig_0`` ``A_DOUT[45]`` 65.44 fF at slow). The post-route stage picked
  SRAM pins by slew and capacitance on the parasitics from before its full
  reroute. ``A_ADDR[8]``'s driver stood 740 um away, and
  ``A_DOUT[45]``'s loads 220 um away. Fix (``post_route.tcl``): an input
  with its driver over 400 um away, or an output with a load over 150 um
  away, gets a pin buffer too (240 and 43 pins on this database).
- **Own clock skew at slow** (0.752 ns). The latest sinks were the
  registers in the channel between ``sig_1`` and ``sig_0``. Their branch
  buffer ``clkbuf_8_255__f`` had been set on the macro's corner, 1,044 um
  from the centre of its loads, and the tree builder's repair had put a
  wire buffer on that net. Three more level-8 buffers stood 940 to
  1,114 um from their loads. Fix (``cts.tcl``): a tree buffer over 600 um
  from the centre of its loads moves there, or just past the edge of the
  macro that covers that centre. The long clock nets are repaired after
  the move. Nine buffers moved on this run's tree. The balance step's
  estimated spread fell from 0.45 ns (reference to latest) to 0.18 ns,
  and it added 71 buffers instead of 121.

.. code-block:: text

   clock tree: 9 branch buffers moved to their loads (clkbuf_8_30__f_clock_trunk_5 816 um,
     clkbuf_8_255__f_clock_trunk_5 1461 um, clkbuf_8_254__f_clock_trunk_5 1270 um, ...)
   clock balance round 0: reference 3.622 ns, latest 3.801 ns, 71 leaf nets early
   post_route: 240 SRAM inputs with a driver over 400 um away, 43 outputs with a load over 150 um away
   post_route: 363 SRAM pins buffered

Stages
------

==========  =======  ========  ===========  =========================================
stage       threads  time (s)  utilisation  result
==========  =======  ========  ===========  =========================================
floorplan   14       6         49.88%
pdn         14       38        49.88%
place       14       388       50.83%       chains of 1,010 and 1,011 cells
cts         14       118       52.51%       9 branch buffers moved, 71 balance buffers
hold_shift  14       20        52.57%
hold_bist   14       45        52.55%
grt         14       121       52.57%       0 overflow
drt         14       691       52.57%       0 violations
eco         14       733       52.61%       0 violations
post_route  14       755       52.76%       363 SRAM pins buffered, 0 violations
final       14       11        52.76%
GDS         1        137       --
==========  =======  ========  ===========  =========================================

Results
-------

Worst slack (ns) from ``signoff run --only slack,electrical``, registers
and outputs together (bist equals func):

======  ======  ======  ======
mode    corner  setup   hold
======  ======  ======  ======
func    slow    +0.007  +0.113
func    typ     +3.556  +0.073
func    fast    +4.181  +0.009
shift   slow    +1.201  +0.113
shift   typ     +4.261  +0.073
shift   fast    +5.780  +0.046
======  ======  ======  ======

The worst setup path is an SRAM read, ``sig_2`` into
``entry_signature[16]``. The worst hold is ``tx_d[5]`` at fast.

.. code-block:: text

   OPEN  electrical   19 of 28 items passed
     fail slew/func/slow_1p08V_125C: 2 pins over; worst u_core.u_change_table.sig_1.macro/A_DIN[10]
       0.8296 ns (at most 0.5952), u_core.u_change_table.sig_1.macro/A_DIN[14] 0.8289 ns (at most 0.5952)
   FAIL  slack        60 of 61 items passed
     fail pending/*: nothing fails under the pending row zionsville:slack: remove the row
   clock_check PASS: insertion delay 2.886 ns (limit 3.5), skew 0.522 ns (limit 0.6) at slow
   clock_check PASS: insertion delay 1.966 ns (limit 3.5), skew 0.416 ns (limit 0.6) at typ
   clock_check PASS: insertion delay 1.430 ns (limit 3.5), skew 0.347 ns (limit 0.6) at fast
   scan_shift PASS: chain lengths 1010 1010 1011 1010 1010 1011 1010 1011, 256 random bits through each chain bit for bit

Setup, hold and the own clock skew pass. The slack check fails only on the
pending row that no longer has a miss. Electrical still has two SRAM data
pins, at every corner (0.52 ns against 0.38 at fast). ``sig_1``
``A_DIN[10]`` and ``A_DIN[14]`` sit on the macro's north edge, and their
drivers stand below its south edge, 356 and 365 um away, under the
400 um pick. The routed net goes round the macro. Two more such pins came
to 0.599 and 0.563 ns. Outside these, ``sig_2`` ``A_WEN`` came to
0.546 ns from under the 0.45 ns slew pick. post-08 buffers every SRAM pin
whose other end lies behind its macro (70 pins on this database) and
lowers the slew pick to 0.40 ns.
