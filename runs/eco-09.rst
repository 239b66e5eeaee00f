eco-09 and eco-10: the ECO round keeps release 1.0.3's clock tree
==================================================================

Release 1.1 missed the clock check's skew at slow (0.629 ns against
0.6 ns), because its round destroyed every wire, clock nets included, and
routed the die again four times. These runs are the first builds of a
round that keeps 1.0.3's clock wires, towards release 1.1.1. Both ran in
one clone's build folder on a copy of post-26's base (release 1.0.3's
final database, md5 of its GDS 1b4b7738dc9fe43a575faffda006f9f8), at the
Makefile's 14 threads, with ``make restart-skew`` and ``make restart``. Neither is a release build:
release 1.1.1 is to be built by one ``make signoff-restart`` from an empty
folder, which was not run here (see Open).

Path moves of release 1.1, traced
---------------------------------

Release 1.1's record named four paths that its round had moved the wrong
way and did not trace them. Each was traced on 1.1's final database with
signoff-14's parasitics and on 1.0.3's with the flow's own extraction
(scaled by 1.12, as sign-off scales), in func or shift at slow, with
``report_checks -format full_clock_expanded`` from the same start to the
same end point in both. These sessions give sign-off's worst setup and hold
of both releases to the picosecond. Slacks are in ns; a positive clock
change is a later edge.

========================================================  ======  ======  ============  =============  =========
path                                                      1.0.3   1.1     launch clock  capture clock  data path
========================================================  ======  ======  ============  =============  =========
``rtx_1`` ``A_DOUT[32]`` to ``read_word[32]``             +0.481  +0.203  +0.313        +0.108         +0.077
``rtx_1`` ``A_DOUT[33]`` to ``read_word[33]``             +0.404  +0.249  +0.313        +0.108         -0.045
``strip_b_green`` ``A_DOUT[46]`` to ``mismatch_byte[5]``  +0.939  +0.739  +0.087        -0.027         +0.061
shift hold, ``aux_d[0]`` to ``aux_d_in[0]``               +0.307  +0.126  0 (port)      +0.181         -0.003
``bist_done_out`` to ``bist_done`` (output setup)         +1.022  +0.708  +0.338        0 (port)       -0.024
``stat_video`` (1.0.3's worst output)                     +0.980  +0.806  +0.178        0 (port)       -0.004
========================================================  ======  ======  ============  =============  =========

No cell on these paths was added, removed or moved by the round, and none
of them passes through the ECO's logic. Every move comes from the round's
whole-die reroutes, which routed 1.0.3's clock nets again:

- ``rtx_1``: ``clknet_1_1_0_clock_trunk_5`` went from 879 to 1,592 um (162
  to 291 fF at slow), which put the SRAM's clock 0.249 ns later past the
  point where its branch leaves the capture register's. Two data nets of
  the path took new routes too (+0.077 ns). Release 1.1's record was wrong
  on this path in two ways: ``read_word`` is not among the 215 changed
  registers (its ``D`` is the same base mux in both databases), and its
  "0.404 to 0.203" compared bit 33 in 1.0.3 with bit 32 in 1.1.
- ``strip_b_green``: the SRAM's clock branch went from 747 to 1,042 um
  (+0.087 ns); one unchanged data net rose from 26 to 36 fF through its
  rerouted neighbours. ``mismatch_byte[6]``, the latest clock sink of 1.1,
  is not on this path.
- Shift hold: the capture clock of ``aux_d_in[0]`` came 0.181 ns later, the
  trunk net having grown from 1,056 to 1,216 um and
  ``clknet_3_6_0_clock_trunk_5`` from 849 to 928 um. The round never judged
  shift-mode hold.
- ``bist_done``: its launch clock came 0.338 ns later through the same
  branch as ``rtx_1``'s; an output's capture clock is ideal, so nothing
  offset it.

The patch stage's global route, detailed-routed by the route stage, made
the first and largest change, and the hold stage's second whole-die route
made the rest; the close and slew stages left these clock nets within
7 um. The trace's scripts are not in the repository; eco-09's figures below
come from the same sessions run on its clock database.

What the round does differently
-------------------------------

Release 1.1's patch, hold, close and slew stages destroyed every wire,
clock nets included, and routed the die again. The round now
(``flow/zionsville/restart_keep.tcl``) keeps 1.0.3's clock wires through
each of those routes:

- Before each route, every clock net whose wire still touches all of its
  pins is held: it is made special, each box of its wire (segments, vias
  and the router's patches) is copied as a special wire of the same layer
  and size, and its guides are cleared. The router never routes a special
  net and keeps its spacing from the copies. A clock net that gained a pin
  (a leaf with a new sink, the parent of the new leaf) or whose sink moved
  (a base flip-flop resized by repair) is let go and routed with the
  signal nets.
- The held net's own wire is detached for each detailed route and attached
  again after it, since the router writes every special net a wire of its
  own encoding. After the route the copies are destroyed, and each held
  net's wire is compared with the one it had, opcode by opcode; any change
  stops the stage.
- Around each legalization, every clock net's Metal2 boxes are placement
  blockages, so that no new or moved cell lands with its pins under a clock
  wire. Without them, 302 pins of new cells lay under base clock wires and
  the first trial's route stage stalled near 500 violations.
- Extraction runs in a session of its own, because it rewrites the wires of
  the session that runs it and drops the router's patches.
- Before each detailed route the pin-access catalog is cleared, since the
  router's last step, writing access points back, otherwise stopped in a
  segmentation fault with special nets present.
- The close, slew and clock stages route from a global route of the whole
  die with the clock nets held, as the patch and hold stages do. Release
  1.1 routed them from incremental guides; with the nets held from the
  start of such a session, the placement check failed on 13,541 cells
  under their special wires.

A skew stage after the clock stage runs the project's clock check
(``scripts/own/clock_check.tcl``) on the clock stage's wires in func and
bist at slow, typ and fast, with the kit's extraction scaled as sign-off
scales, walks the trunk, and compares each clock net with the base. It
stops the round above 3.5 ns of insertion, 0.6 ns of skew, or a trunk that
differs from the base's in its segments.

eco-09
------

eco-09 ran the round at f888b30 (the keeping, the extraction in a session
of its own and the skew stage). Four trials before it stopped on faults of
the keeping itself, each fixed at its cause before the next:

- ``pin_access`` stopped in a segmentation fault writing access points
  with special nets present; it now runs before the nets are held.
- ``grt::have_routes`` stopped in ``GlobalRouter::mergeSegments`` on the
  base's guides of the held nets; their guides are cleared when held.
- 302 pins of new cells lay under base clock wires on Metal2 and the route
  stage stalled near 500 violations; the placement blockages above cured
  it (the next trial's route converged to 0).
- The router's last step stopped in ``dbITerm::setAccessPoint``; the
  pin-access catalog is cleared before each detailed route. With that,
  every held net came back with another wire encoding, which the wire
  check caught, so the held wires are detached for each route.

eco-09 reached the skew stage, which stopped it:

.. code-block:: text

   restart keep: 1859 clock nets held with their routes, 15 let go       (patch)
   restart keep: 1859 held clock nets released with their wires unchanged (route)
   restart skew func slow: insertion 3.036 ns at ...strip_b_blue.mismatch_byte[2]/CLK,
                skew 0.614 ns (earliest 2.422 ns at ...sig_0.macro/A_CLK), clock check FAIL
   restart skew: 1858 of 1874 routed clock nets of the base keep its wire byte for byte
   restart skew: trunk of the base 8 nets, 236 segments, 3971.4 um     (eco-09's: the same)
   Error: restart skew: func slow skew 0.614 ns over 0.600 ns; ...

============================  =========================================  ===  ======
clock, func and bist          1.0.3                                      1.1  eco-09
============================  =========================================  ===  ======
insertion / skew, slow (ns)   2.928 / 0.557 3.077 / 0.629 3.036 / 0.614
insertion / skew, typ (ns)    2.000 / 0.447 2.131 / 0.522 2.062 / 0.479
insertion / skew, fast (ns)   1.458 / 0.376 1.569 / 0.434 1.498 / 0.388
clock nets with 1.0.3's wire  1,874                                      615  1,858
trunk segments                236                                        223  236
============================  =========================================  ===  ======

The 1.0.3 and 1.1 columns are the own clock check on sign-off's
parasitics (records release-1.1); the eco-09 column the skew stage, which
runs the same check on the kit's extraction scaled as sign-off scales. On
1.1's clock database the skew stage reads 0.629 ns at slow, as the own
check did. The trunk counts include the pin-access segments (1.0.3's
record counted 225 without its 11). 16 clock nets were routed again: the
13 leaves that take a new sink, the parent and net of the new leaf, and
the leaves of three base flip-flops that a repair resized and moved.

Kept wires still changed their load. Of the clock nets of the base only 691
keep their capacitance within 0.5 fF, because the signal wires routed
again beside them couple differently (typ, pF):

.. code-block:: text

   clknet_8_0__leaf_clock_trunk_5       0.1677 to 0.2239
   clknet_8_64__leaf_clock_trunk_5      0.1329 to 0.1722
   clknet_5_31_0_clock_trunk_5          0.2416 to 0.2734
   clock_macro_6_branch_1_net           0.1473 to 0.1786
   clknet_2_2_0_clock_trunk_5           0.0941 to 0.1243
   clock_trunk_4_net                    0.1232 to 0.1481

On the latest sink's clock path, ``clock_trunk_4``'s net at slow went from
0.153 to 0.181 pF and ``clkbuf_8_0__f_clock_trunk_5``'s from 0.251 to
0.314 pF, with the same wires, and the sink's clock arrived 0.098 ns later
than in 1.0.3. The four paths of release 1.1's moves came back most of the
way on eco-09's clock database (slow, the skew stage's parasitics):

=================================  ======  ======  ======
path (slack, ns)                   1.0.3   1.1     eco-09
=================================  ======  ======  ======
``rtx_1`` read, ``read_word[32]``  +0.481  +0.203  +0.441
``strip_b_green`` read, worst      +0.939  +0.739  +0.990
shift hold, ``aux_d[0]``           +0.307  +0.126  +0.243
``bist_done`` output setup         +1.022  +0.708  +0.939
=================================  ======  ======  ======

What is left of each move is clock arrival (+0.04 to +0.09 ns), the
coupling above.

Two other faults showed on eco-09's clock database:

- Setup at slow was -2.08 ns, from ``read_request`` to
  ``tile_coder.slot_open[4]``, through three ``sg13g2_buf_1`` fanout
  buffers that the repair, close and slew stages had added one each,
  placed together and driving 0.7 to 1.2 mm each. The stages judged the
  nets they made on wire load models (EST-0027), since only the extracted
  nets had parasitics.
- The slew stage buffered one net, routed again, and its new wires left
  six pins of ``restart_259``'s net at 2.87 to 2.90 ns against 2.507 ns.
  The stage recorded them and went on.

eco-10
------

eco-10 runs the round at 35bbf04 with three changes, each at its cause:

- Each held segment on Metal3 to Metal5 more than 5 um from a macro or pad
  gets a second copy widened by the layer's spacing on both sides, so that
  signal wires keep twice the spacing from the clock there (10,450 segments
  in the patch stage). Metal2 and the vias are copied as they are, since
  base cells stand beside clock wires on Metal2 and must keep their pin
  access.
- The repair and close stages, once their repairs on the extracted
  parasitics are done, estimate every net from placement and run
  ``repair_design`` again, which judges the nets that the repairs made on a
  Steiner estimate rather than on wire load models. Placement estimates
  read under the extracted parasitics stopped ``repair_design`` with
  EST-0104 (inconsistent parasitics state) on eco-10's first try of its
  repair stage, so the two are not mixed.
- The slew stage takes a second round when its reroute leaves pins over,
  and stops the round if any remain.

eco-10 held 1,859 clock nets through the route stage unchanged, as eco-09
did. The skew stage's measure on its hold stage's database (the stage run
by hand on that file, on core 14) read 0.601 ns at slow, against eco-09's
0.614 at the end of the round: the widened copies took off about 13 ps,
and the latest sinks were still ``strip_b_blue.mismatch_byte[0]`` and
``[2]`` (3.016 and 3.017 ns, against 2.416 ns at ``sig_0``'s clock pin).
``clknet_8_0__leaf_clock_trunk_5``, whose wire is kept, still rose from
0.168 to 0.222 pF at typ; it runs mostly on Metal2, which is not widened.
The repair stage's second ``repair_design`` on placement estimates ran
without EST-0104, and the close stage ended at +0.15 ns at slow before its
route.

The slew stage stopped eco-10. Each of its reroutes left new pins over:

.. code-block:: text

   before   6 core pins: _195200_/A 2.88 ns, _195192_/Y 2.88 ns, session_value[4]/Q 0.35 pF, ...
   round 1  9 buffers at drivers; after it: floor_count[6]/D 3.76 ns, restart_237/Y 3.74 ns,
            restart_259's net 2.84 to 2.85 ns, mbist.error_window/RESET_B 2.75 ns, ...
   round 2  after it: fanout31528/X 0.38 pF, session_value[13]/Q 0.37 pF (limit 0.30)
   Error: restart slew: 2 core pins still over their transition or capacitance limit after 2 rounds

So eco-10 has no clock, skew or final stage. A clock-stage mend for the
skew (6fa3532: when skew at slow is over 0.58 ns, upsize one step each
buffer below ``sg13g2_buf_8`` with at most two loads that drives a sink
later than the earliest plus 0.58 ns) was written from eco-10's hold
database, where it picks the two ``strip_b_blue`` sinks' buffers, and has
not run in a round. Its arrivals at slow, read in a session of their own,
equal the skew stage's on that database (2.4161 and 3.0168 ns).

Stage times of eco-10 (seconds): patch 383, route 1,081, repair 75, hold
1,109, close 1,202, slew 2,563 (two rounds).

Open
----

These items stood when eco-10 ended; record eco-11 carries them on.

- Release 1.1.1 is not built. It needs a round that passes its own stages
  and sign-off, then one ``make signoff-restart`` from an empty folder at
  the release commit (about 3.5 hours) and a ``--release`` run on it. One
  was started at f888b30 and stopped once eco-09's skew stage showed that
  commit's round would stop.
- Skew at slow stays over 0.6 ns on every build of the round so far
  (0.629, 0.614, 0.601 ns). The kept wires' coupling to the signal wires
  routed again beside them is what moves it; the clock-stage mend above is
  the third attempt and has not run. Row ``restart_clock_skew`` of
  ``signoff/pending``.
- Each whole-die reroute of the signal nets leaves a few new pins over
  their transition or capacitance limit, which the slew stage chases round
  after round. Keeping the signal nets that the ECO does not touch, routing
  only the changed ones, would end that and the coupling changes, but it
  stopped on this die with DRT-1010 in records route-02 and eco-01 and was
  not tried again here.
- The frozen table at HEAD comes from eco-09's change lists (its clock
  stage changed nothing); eco-10 did not reach the clock stage, and its
  lists differ.
- The round judges no setup or hold after its last route; sign-off does.
  No sign-off run was made on eco-09 or eco-10.
