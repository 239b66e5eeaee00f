post-09: SRAM read paths at eight threads, judged at placement, after the tree and at sign-off
==============================================================================================

A clean ``make signoff`` on f754b14 at eight threads ended at -0.0135 ns
setup at slow, from ``sig_2``'s data outputs to
``u_change_table.entry_signature[5]``. Release 1.0, built at 14 threads,
passed with 0.055 ns on the same class. We tried two fixes in the flow, each
judged in clean clones with empty build folders at eight threads:

- **Clock arrival** (``flow/zionsville/cts.tcl``, section SRAM CLOCK
  ARRIVAL, from cea00ec): each macro's clock pin is moved to the tree net
  whose arrival is closest to the 5th percentile of the ``clk_core``
  registers.
- **Read cones** (``flow/zionsville/place.tcl``, section SRAM READ CONES):
  after global placement, every cell from a macro's data outputs to the first
  register is found by query and moved to the centre of the data pins that
  reach it. Three rules were tried: B pushes a cell whose centre falls on a
  macro past its nearest edge (cea00ec), C leaves such a cell in place
  (801b0d8), and G also leaves every cell whose data pins lie more than
  200 um from their centre (2df4f51).

Per-macro slack came from ``scripts/sram_timing.tcl`` (``make
sram-timing``), run with one thread at slow. At placement and after the
tree it used placement parasitics, so those figures are estimates. After the
route it used the sign-off run's func session at slow.

Results
-------

Worst read setup slack per macro (ns):

.. code-block:: text

   macro          1.0 sign-off  A place  G place   A tree  B tree  G tree  G sign-off
   aux_fifo          2.749       2.876    2.876    2.846   3.248   2.800    2.863
   sig_0             0.417       0.710    0.710    0.749   0.398   0.772    0.703
   sig_1             0.819       0.776    0.776    1.017   0.543   0.899    0.821
   sig_2             0.055       0.138    0.138    0.295   0.927   0.248   -0.075
   rtx_0             0.953       1.028    1.028    1.045   0.555   0.818    0.792
   rtx_1             0.119       0.588    0.588    0.437   0.835   0.531   -0.025
   strip_a_blue      0.841       0.982    1.013    0.923   0.956   0.936    0.739
   strip_a_green     0.412       0.769    0.869    0.829   0.945   0.944    0.972
   strip_a_red       0.225       0.333    1.023    0.391   1.073   0.954    1.051
   strip_b_blue      0.743       0.968    1.026    0.878   0.992   0.927    1.006
   strip_b_green     0.508       0.752    0.897    0.868   0.999   0.933    0.915
   strip_b_red       0.466       0.657    1.063    0.636   1.079   0.997    1.082

A is the clock change alone, on f754b14's placement. The 1.0 column is from
release 1.0's sign-off run at 14 threads.

- **B** gave the best tree figures but did not route. The change table's
  registers were pushed into the 38 um gap below ``sig_1``, so the data of
  ``sig_0`` and ``sig_1`` crossed ``sig_1``. Global route ended with 4,279
  overflows, all between y 1,800 and 2,600 um over ``sig_1`` and ``sig_2``,
  and took 1,131 s against 160 s for A. The run was stopped.
- **C** moved ``rtx_1``'s registers into the gap between the rtx macros
  but left a nand2 of the same path at ``rtx_0``'s pins. The data went up
  800 um and back, and ``rtx_1`` fell to 0.094 ns at placement. The run was
  stopped at placement.
- **G** moved 416 cells, every one in a strip bank, and the strips went from
  0.225 to at least 0.739 ns at sign-off. The sig and rtx banks kept A's
  placement. Write setup at slow stayed at 2.98 ns or more, and write hold at
  0.074 ns or more. The ``clk_core`` group at the tree was 0.243 ns, against
  0.225 ns for A.

G's sign-off run (commit 2df4f51, ``make signoff`` at the Makefile's
defaults then, eight threads on cores 0 to 7, clean clone, empty build
folder) failed:

.. code-block:: text

   FAIL  slack        55 of 60 items passed, 318 s
           fail setup/func/slow_1p08V_125C: -0.075409 ns (at least 0), u_core.u_change_table.sig_2.macro/A_DOUT[36] to u_core.u_change_table.entry_signature[4]/D; 5 of 19280 endpoints miss
   SIGNOFF FAIL zionsville (not signed off): 28 passed; failed: slack; open: routing
   clock_check FAIL: skew 0.701 ns over 0.6 ns; 1 of 194 trunk segments under twice the minimum width

Stage times were place 460 s, cts 189 s, grt 199 s, drt 1,069 s, eco 981 s
and post_route 1,251 s. The md5 of ``final.gds`` was
ae618ce12fa25054d622f5b375bf3098.

Cause of what is left
---------------------

``sig_2``'s read goes through an a21oi_1 at its pins and a buf_2 that drives
756 um of wire up to the mux and register in the ``sig_0`` and ``sig_1``
channel. After the tree (G):

.. code-block:: text

   10.914 u_core.u_change_table.sig_2.macro/A_DOUT[21]   2234 1924 RM_IHPSG13_1P_1024x64_c2_bm_bist
   11.541 _178566_/Y                                    2501 1905 sg13g2_a21oi_1
   12.169 place20790/X                                  2810 1908 sg13g2_buf_2
   12.524 _178574_/Y                                    2810 2664 sg13g2_a22oi_1
   12.524 u_core.u_change_table.entry_signature[21]/D   slack 0.248

From the tree's estimate to the sign-off run, this path lost 0.32 ns,
which suggests that placement parasitics underestimate these long nets.
``rtx_1`` has the same shape: three buf_4 on 780 um up to a mux2 at
``rtx_0``'s pins, 0.531 ns after the tree and -0.025 ns at sign-off. A alone
was not routed, so the clock change's share after the route is not known.
At sign-off ``sig_2``'s clock pin was 0.14 ns ahead of its capture
register, but the skew over all sinks rose to 0.701 ns at slow.

Outcome
-------

Commit 20f6250 puts the flow back to release 1.0's placement and tree. It
also sets the Makefile's defaults to release 1.0's 14 threads on cores 0 to
13, where post-08 showed the GDS repeating whatever the cores. The read cone
rule G is kept in the history and not in the flow, because at eight threads
it did not close the class. A next pass should start from G and give the
long sig and rtx read nets a strong driver at the macro side. The
``sram_reads`` row in ``signoff/pending`` holds the open class.

``make final gds`` at the new defaults (14 threads, cores 0 to 13) on
commit 20f6250, from a clean clone with an empty build folder, wrote a
``final.gds`` with md5 31f9b305f38bd2599390f465ffd8b45f. That is release
1.0's, byte for byte.

Not run: a sign-off run on that build, a build at a second thread count
through the route (one at six threads on G was stopped at post-route when
the flow was reverted), and the release run.
