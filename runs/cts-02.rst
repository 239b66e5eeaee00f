cts-02: placed timing after the tree, one corner a session
==========================================================

``make cts-timing`` on route-02's tree database (``cts.odb`` from the tree
stage at 2d70040), with placement parasitics and propagated clocks. The
timing script now loads the slow corner alone. With the slow and fast
corners loaded together, the forwarded transmit clock took its latency
partly from the fast corner, and ``clk_tx_out`` read -1.495 ns where it
keeps 2.58 ns; ``clk_link`` read -0.215 ns for 2.62 ns. Signoff, which loads
one corner a run, gave the transmit outputs 2.73 ns on the routed eco-01.

Worst setup slack at slow, 5% derates and the SDC's uncertainty (ns):

=====  ============  ==============  ========
mode   group         WNS (TNS)       failing
=====  ============  ==============  ========
func   clk_core      -0.465 (-2.09)  11
func   clk_link      2.620           0
func   clk_video     6.045           0
func   clk_tx_out    2.583           0
func   asynchronous  2.882           0
func   path delay    0.044           0
shift  clk_scan      0.524           0
shift  path delay    0.936           0
bist   as func       as func
=====  ============  ==============  ========

Every mode is now within 5% of the period on the placed database, against
the specification's -0.5 ns on ``clk_core`` and -0.77 ns on ``clk_video``.
Before the tree (place-08, ideal clocks) the shift mode missed by 21.2 ns on
``tx_clk``, the clock taken as data through its unbuffered net, and by
1.53 ns on the ``rst_n`` bound; the tree and the reset tree closed both.
The 11 ``clk_core`` endpoints are SRAM reads into the strip writer and the
tile coder's word into the predictor.

Hold at slow is 0.024 ns in func and bist and -2.42 ns in shift (the scan
inputs), before the hold stages. Hold at fast is left to signoff, one corner
a run.
