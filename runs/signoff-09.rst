signoff-09: the closure pass on post-08, SIGNOFF OPEN on the tool row alone
===========================================================================

The full sign-off run on post-08 (commit da54879, pending list of
023c701). ``make signoff FLOW_CPUS=0-13 SIGNOFF_CPUS=0-13 THREADS=14
SIGNOFF_FLAGS=--record`` started it in post-08's clone, whose build
folder had been empty before post-08. The full run went with ``-j 8``,
beside the BIST workload's power and ir run, and the own checks came
after. The run took about 45 minutes (DRC 1,744 s, LVS 2,388 s), and the
own checks about 4 minutes.

.. code-block:: text

   OPEN  routing      5 of 6 items passed, 875 s
   PASS  drc          3 of 3 items passed, 1744 s
   PASS  lvs          25 of 25 items passed, 2388 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF OPEN zionsville (not signed off): 28 passed; open: routing; not applicable: frozen,
     rebuilt, levels, faults, record

Every check passes except ``routing``. Its one open item is
``top_layer``, the ``tool:`` row in ``signoff/pending``: the command counts
the 62 signal ports as nets above Metal5, because their pins are the bond
pads' own TopMetal2. Tried again with signoff 1.6d, it gave the same 62
ports. The floorplan check's wire-layer part stands in: 69,131 routed
nets, none of them above Metal5. A dry run of the full sign-off on
post-07's clone's copy of the same GDS (post-08), before this one and with the
previous record, gave the same verdict. Its only other failure was the
``record`` check (11,604 excepted endpoints against 11,616 recorded),
which this run's ``--record`` renewed. All figures of the two runs are
equal, the RTL simulation's wall time apart.

Worst slack (ns), registers and outputs together
------------------------------------------------

======  ======  ======  ======
mode    corner  setup   hold
======  ======  ======  ======
func    slow    +0.055  +0.112
func    typ     +3.544  +0.072
func    fast    +4.182  +0.009
shift   slow    +1.209  +0.112
shift   typ     +4.269  +0.072
shift   fast    +5.787  +0.046
======  ======  ======  ======

bist equals func at every corner. The worst setup path is an SRAM read
into the change table's entry registers. The worst hold is ``tx_d[5]`` at
fast (``make io-timing``: transmit hold +0.009 ns).

Interface slack (ns, ``make io-timing``)
----------------------------------------

===============  ==========================  ===================
interface        worst setup                 worst hold
===============  ==========================  ===================
video inputs     +1.891 (slow)               +1.936 (fast)
transmit         +2.831 (slow)               +0.009 (fast)
link inputs      +0.435 (slow)               +4.446 (fast)
status outputs   +0.947 (slow)               +2.477 (fast)
shift inputs     +24.086 (slow)              +1.177 (fast)
shift outputs    +19.702 (slow)              +3.000 (fast)
===============  ==========================  ===================

The video inputs had -0.138 ns of setup in signoff-08, at the scan inputs.
Now each chain starts on a ``clk_video`` register, so those paths are timed
against the video period.

Own checks on post-08's final database and netlist
--------------------------------------------------

.. code-block:: text

   reset_x PASS func: 815 samples over 408 cycles from reset, none unknown, tx_d 0 while idle
   reset_x PASS shift: 4239 samples over 2120 cycles from reset, control outputs never unknown,
     tx_en low, tx_d known for 64 cycles after a flush of 2048
   reset_x PASS bist: 815 samples over 408 cycles from reset, none unknown, tx_d 0 while idle
   scan_shift PASS: chain lengths 1010 1010 1011 1010 1010 1011 1010 1011, 256 random bits
     through each chain bit for bit
   em_check PASS (peak): worst VDD Metal1 at 44.4% of its DCCURRENTDENSITY at 1.25 times the
     workload's current (limit 60%)
   ir_check PASS (peak): worst rail VDD drops 0.508% at 1.25 times the workload's power (limit 2%)
   em_check PASS (bist): worst VDD Metal1 at 44.7% of its DCCURRENTDENSITY at 1.25 times the
     workload's current (limit 60%)
   ir_check PASS (bist): worst rail VDD drops 0.506% at 1.25 times the workload's power (limit 2%)
   clock_check PASS: insertion delay 2.892 ns (limit 3.5), skew 0.535 ns (limit 0.6) at slow;
     trunk of 8 nets, 217 segments at least twice the minimum width
   clock_check PASS: insertion delay 1.961 ns (limit 3.5), skew 0.415 ns (limit 0.6) at typ
   clock_check PASS: insertion delay 1.420 ns (limit 3.5), skew 0.342 ns (limit 0.6) at fast
   PASS utilisation: core 2782.08 um square, cells 1129390 um2, macros 2952896 um2, routed 52.74%
   PASS pads: 80 pads, signal order and supplies by side as the pad table
   PASS routing-layers: signals Metal2 to Metal5 (69131 routed nets, 0 of them above Metal5)
   check_floorplan: 6 checks passed on build/zionsville/final/final.odb

At 1.25 times, VSS EM is at most 44.3% (Metal5) on both workloads. IR
drop is VSS 0.497% at peak and 0.494% under BIST. The trunk has 227
segments in all: 217 at twice the width and 10 pin-access stubs of at most
1.89 um. The latest clock sink at each corner is ``strip_b_green``'s BIST
clock pin. The earliest is the tile coder's ``bright[6]`` at slow and typ.

Against signoff-08
------------------

===========================  =============================  =============================
item                         signoff-08 (post-06)           signoff-09 (post-08)
===========================  =============================  =============================
verdict                      FAIL (old pending list)        OPEN, the ``tool:`` row alone
setup, slow                  -0.138 ns (3 scan inputs)      +0.055 ns
hold, worst                  +0.019 ns (fast)               +0.009 ns (fast)
electrical                   2 SRAM pins over               passes
own clock skew, slow         0.752 ns                       0.535 ns
own clock skew, typ / fast   0.553 / 0.432 ns               0.415 / 0.342 ns
insertion, slow              3.075 ns                       2.892 ns
IR at 1.25 x, peak VDD       0.506%                         0.508%
EM at 1.25 x, worst          44.5% (VSS Metal5)             44.7% (VDD Metal1, BIST)
power, peak / BIST           87.2 / 82.4 mW                 86.8 / 82.0 mW
utilisation                  52.72% (signoff)               52.79% (signoff), 52.74% (own)
DRC / LVS                    0 / 25 of 25                   0 / 25 of 25
===========================  =============================  =============================

Also passing: bench 16 of 16 items (FIGURE strip_cycles 5,059 against
16,541), gatesim 24 of 24, equiv, rtl, mutants 26 of 30 (control 18 of
20), coverage 99.2% of lines and 98.8% of branches, antennas, crossings,
clocks (clock slew 136 ps at typ), size 52,180 logic cells, goals (die
11,971,600 um2).
