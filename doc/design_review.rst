Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Each fault below was shown with a failing
case, and the specification carries every fix. The last column names the
tests and runs that cover each case and pass. A part that is still open is
named as open together with the list that holds it, ``signoff/pending``,
which also lists the bench's known weaknesses. Rows judged on the routed die
name the check that judges them and give the figures of signoff-09, the
sign-off run on post-08, which passed the bench's 12 runs on the RTL and 24
gate-level runs on the current RTL.

First review
------------

==  ======================================================  ========  ==================================================  ==================================================
#   failing case                                            severity  fix                                                 covered by
==  ======================================================  ========  ==================================================  ==================================================
1   The stage table followed the first lane pair of a       high      Bank mux ahead of the word register; the table      Assertion in ``tile_coder`` (choice at most 8
    word. The last pair of the last read reached the                  follows the last pair: prediction r+2 to r+5,       cycles after the last pass 1 read), run by the
    choice 11 cycles after the read at two lanes (9 at                lengths r+6, accumulation r+7, choice r+8.          ``tile_coder`` unit bench at both lane counts. The
    four), against the eight allowed.                                                                                     choice's timing is judged by the ``signoff`` slack
                                                                                                                          check, which passes in signoff-09 (setup +0.055 ns
                                                                                                                          at slow).
2   Bytes were charged on leaving ``tx_d`` but tiles were   high      Each packet is charged once, when admitted. The     Bench run ``rate``: wire bytes over sliding
    admitted at their choice, so about 13.6 KB was                    level is signed, and video waits while it is        windows against rate x window + depth + floor.
    admitted against a 4.7 KB allowance.                              negative.
3   The MAC adds 24 bytes a frame and pads to 60, so the    medium    Charge ``max(length, 60) + FRAME_OVERHEAD``,        Bench run ``rate`` counts the framing.
    peak load needed 1.27 times the configured rate.                  overhead resets to 24.
4   A held link soft reset could never be cleared, since    high      Self-clearing 16-cycle pulses; the acknowledgement  Bench runs ``reset_video`` and ``reset_link``: the
    configuration arrives through the link domain.                    is queued first; the first frame taken is one       write is acknowledged, and frame starts or
                                                                      whose ``rx_dv`` rises after release.                requests swept across the release are taken from
                                                                                                                          the first one after it. The ``config_regs`` unit
                                                                                                                          bench checks that each pulse follows its
                                                                                                                          acknowledgement and lasts 16 cycles.
5   A Rice parameter adapted once a cycle made the stream   medium    Parameter per word from the same colour's word      Bench run ``stalls``, whose receiver model checks
    depend on the lane count and on stalls.                           ``w - 2``, advancing only on valid data.            every tile bit for bit under emitter stalls. The
                                                                                                                          ``tile_coder`` unit bench gives the same tiles
                                                                                                                          byte for byte at ``LANES`` 2 and 4 under stalls.
6   Two NACKs in one frame, the second for the oldest       medium    Replay or "lost" decided at replay start; a         Murphi message model (``make model``), whose
    packet: its slot was overwritten during the first                 descriptor is invalidated when the write pointer    covers include two NACKs in one frame with the
    replay and then sent under the old descriptor.                    passes its start.                                   second for the oldest packet. Bench run ``replay``
                                                                                                                          under video, and the ``packetizer`` unit bench's
                                                                                                                          heavy and wrap runs.
7   Output hold on ``tx_d`` was -0.45 ns at both            medium    About 0.6 ns of delay after each data register;     Output hold is judged by the ``signoff`` slack
    corners, and ten sinks exceeded the clock fanout                  two sibling leaves of one buffer.                   check in ``func`` at slow and fast: met in
    of 8.                                                                                                                 signoff-09 (+0.009 ns at fast, +0.530 ns at slow,
                                                                                                                          ``make io-timing``). Clock fanout met in
                                                                                                                          signoff-09: no clock net drives more than 8 loads.
8   With a 2.0 ns budget the status outputs needed the      medium    Status flags re-registered beside their pads, 1.0   The ``signoff`` slack check in ``func`` and
    clock within 3.41 ns of the pad; 5 pF exceeds                     ns budget as static flags; outside pins listed      ``bist``: status output setup +0.947 ns at slow in
    every output pad's Liberty limit.                                 under ``[[timing.macro_pin]]``.                     signoff-09 (``make io-timing``). Its electrical
                                                                                                                          check passes, the status pads included.
9   A 3.3 mm die leaves less than the 2.68 mm core          medium    Die derived as the core plus 2 x 337 um.            Floorplan check (``make flow-check``), whose
    inside the pads.                                                                                                      utilisation part checks the core outline and its
                                                                                                                          margins to the die and whose pads part checks the
                                                                                                                          pads by side. Each part fails on its own fault
                                                                                                                          case (``make flow-check-faults``). On post-08's
                                                                                                                          final database every part passes (core 2,782.08
                                                                                                                          um, 52.74%).
10  Video input hold failed by about 0.7 ns at slow,        medium    About 0.8 ns of delay on each video input, and      The ``signoff`` slack check. In signoff-09 video
    and scan input hold by about 2.0 ns in shift mode.                about 3 ns on each scan input's net to its first    input hold is met in ``func`` (+1.936 ns at fast)
                                                                      cell, the video input register behind its pad.      and scan input hold in ``shift`` (+1.177 ns at
                                                                                                                          fast, ``make io-timing``). Each chain starts on
                                                                                                                          the ``clk_video`` input register behind its
                                                                                                                          ``vid_g`` pad, so the scan-input delay is timed
                                                                                                                          against the video period in ``func`` (setup +1.891
                                                                                                                          ns at slow).
==  ======================================================  ========  ==================================================  ==================================================

Cases worked that held: a strip overrun (the writer's next strip reaches the
overrun bank about 490 cycles after the hand-over, which leaves time for the
tile in flight unless the packetizer holds the emitter, and a strip that
still finds the bank held is dropped and counted, see case 18),
BIST entered in mid-traffic, unknown table contents after power-up or BIST,
masked table writes with two tiles in a word, a stopped video clock during a
video reset, the macro columns and pad sides against the die, SRAM read slack
with full skew, SRAM hold repair, clock insertion at a fanout of 8, and Metal1
via EM.

Second review
-------------

These cases were found by reading the plan and the requirements. Each was
settled in the specification and the reference model.

==  ======================================================  ========  ==================================================  ==================================================
#   failing case                                            severity  fix                                                 covered by
==  ======================================================  ========  ==================================================  ==================================================
11  Rice codes had no length limit. A tile with a dotted    high      Escape: after 16 one bits the mapped residual       Model round-trip tests (longest tile 9,216 bits);
    rule of 0 and 128 under four flat lines needed 1,536              follows in 8 plain bits, so a tile is at most       ``tile_coder`` unit bench with that tile.
    bytes for one line, more than a UDP payload.                      1,152 bytes.
12  At 200 Mb/s with every tile changing, the first tiles   medium    An exact tile is admitted only if the level after   Model bucket test (no tile starves at 200 Mb/s);
    of each strip went lossless, the bucket emptied, and              its charge covers a fallback for every tile left    bench run ``rate``.
    the same right-hand tiles were deferred every frame.              in the strip.
13  A replay of an old packet arriving after a newer        medium    The receiver keeps each tile's latest sequence      Murphi message model; receiver model; bench run
    update of the same tile would overwrite the newer                 number and ignores older updates.                   ``replay``.
    picture at a receiver that draws on arrival.
14  The change table's late write could undo a sweep that   medium    A skipped tile writes nothing back.                 Murphi pipeline model with the sweep and the
    marked the tile unsent during its pass 1.                                                                             delayed write (``make model``, seeded bugs 1 and
                                                                                                                          2). Bench run ``refresh``, whose lost answers put
                                                                                                                          a sweep into pass 1 of unchanged tiles.
15  Admission "whatever the level" contradicted the floor:  medium    Auxiliary, replay and "lost" packets only at a      Model bucket test (four NACKs at level 0);
    clamped charges lost bytes, unclamped ones could wrap.            level of zero or more; one acknowledgement may      ``rate_control`` unit bench; bench run ``rate``.
                                                                      pass below zero; no charge is clamped.
16  March C- on all twelve macros at once draws about       medium    BIST runs two macros at a time (seven groups).      ``mbist`` unit bench and bench run ``bist``, which
    13 times the workload's SRAM accesses, while IR is                                                                    checks each macro's ``BIST_FAIL`` flag; ``make
    checked only at the workload.                                                                                         bist-gates`` on post-08's netlist counts every
                                                                                                                          macro's BIST accesses and catches a stuck cell in
                                                                                                                          ``rtx_0``. IR on the BIST workload is judged by
                                                                                                                          ``signoff/zionsville_bist.toml`` (power, ir) and
                                                                                                                          the own IR and EM checks at 1.25 times: 0.506% and
                                                                                                                          44.7% in signoff-09.
==  ======================================================  ========  ==================================================  ==================================================

Own review
----------

Cases found while building the reference model against the specification.

==  ======================================================  ========  ==================================================  ==================================================
#   failing case                                            severity  fix                                                 covered by
==  ======================================================  ========  ==================================================  ==================================================
17  At 200 Mb/s with every tile changing, even with the     medium    Each strip is coded from column ``r`` and wraps     In the model bucket test (200 Mb/s, frames 0 to 7
    reserve of case 12, the first columns coded won the               round, with ``r`` the frame number's low six bits   from reset) every tile goes out, and in frames 2
    bucket every frame: 1,140 to 2,519 of 6,144 tiles                 reversed, so the advantage moves round the strip.   to 7 within any four frames running. Later frames
    were never sent in six frames, always the last                    The overrun and the reserve follow that order.      of the 64-frame rotation are not bounded.
    columns of each strip.                                            At 25 Mb/s some tiles still starve, because the     ``tile_coder`` unit bench in that order.
                                                                      link cannot carry a fallback of each in time.
==  ======================================================  ========  ==================================================  ==================================================

Later changes
-------------

Faults found after the reviews above, each with the change that removed it.

==  ======================================================  ========  ==================================================  ==================================================
#   failing case                                            severity  fix                                                 covered by
==  ======================================================  ========  ==================================================  ==================================================
18  Strip s was written to bank s mod 2. A frame that       medium    The writer moves to the other bank at every         ``tile_coder`` unit bench, ``release`` strips at
    ended just after an even strip's hand-over let the                hand-over and never writes a bank that the coder    two and four lanes: last tile deferred, and last
    next frame's strip 0 write bank A while the coder                 holds. A strip whose bank is held at its first      tile skipped while the packetizer holds the tile
    still read it, and no overrun was counted.                        pixel is dropped and counted in ``STRIP_DROPS``. A  before it. Both cases failed at both lane counts
                                                                      review of this change found that the release point  on copies of the coder that released at the last
                                                                      missed deferred tiles and the emitter (high), and   choice or never closed a deferred tile.
                                                                      left four points open (low): the ``STRIP_CYCLES``   ``strip_writer`` unit bench, model tests, bench
                                                                      end point, a strip that is not taken, the slice of  runs ``workload`` and ``stalls``. Bench runs
                                                                      a frame whose strip 0 is dropped, and the frame     ``early_frame`` and ``short_lines`` pass under
                                                                      number of a strip with a short line 7. The finish   ``make bench`` and in CI (``make bench-extra``)
                                                                      of a strip is now defined once under Bank           and fail on the RTL before the change; sign-off's
                                                                      ownership. The RTL already released the bank at     bench, which takes twelve runs, does not run them
                                                                      that point, so only the text changed, and the four  (listed in ``signoff/pending``).
                                                                      low points were written as the RTL behaves.
19  In shift ``tx_en`` was unknown after reset,             medium    ``tx_en``, ``bist_done``, ``bist_fail`` and         The four-state reset check (``make reset-x``) in
    because its register sits in a scan chain behind                  ``stat_video`` are held low while ``test_mode`` is  func, shift and bist: passes on the RTL and on
    registers without reset, so a MAC on the board                    high, by a gate after each register. ``tx_d``       post-08's final netlist, and fails on post-04's
    could take frames during test. The reset X check                  carry chain data in shift and are judged after a    netlist and on a stitched stand-in without the
    failed in shift on every routed netlist before.                   full flush.                                         gate or with a short flush (``make
                                                                                                                          own-checks-selftest``). Bench run ``reset_core``
                                                                                                                          checks ``tx_en`` held low in test mode and fails
                                                                                                                          with the gate taken out.
20  A clean ``make signoff`` at the Makefile's defaults     high      The defaults are release 1.0's 14 threads on cores  Release 1.0.1: a clean ``make signoff`` at the
    (eight threads) missed setup at slow by 0.0135 ns on              0 to 13, and each stage's stamp holds the thread    defaults repeats release 1.0's GDS byte for byte.
    ``sig_2``'s reads, while release 1.0, built at 14                 count. In release 1.0.2 each SRAM's clock leaves    Release 1.0.2: signoff-11 on post-16 (14 threads)
    threads, passed with 0.055 ns. The release's closure              the tree on a branch of its own, timed to reach     passes setup with 0.138 ns, every own check
    depended on the placement's thread count.                         the early side of the register sinks; the read      passes, and a clean eight-thread build (post-17)
                                                                      cones' long nets get strong drivers; the            passes the slack check with 0.204 ns (record
                                                                      post-route stage repairs on sign-off's slow         post-15). Release 1.0.3: signoff-12 on post-22, a
                                                                      parasitics and puts a delay cell at each SRAM       clean ``make signoff`` at the defaults, passes
                                                                      input short of hold. In release 1.0.3 the ECO       setup with 0.270 ns, every SRAM read at 0.270 ns
                                                                      stage trims each branch that comes over 0.08 ns     or more, and a second build (post-23) repeats its
                                                                      late against the registers on the first routed      GDS byte for byte; at eight threads post-21
                                                                      parasitics (78696d1).                               passes with 0.259 ns, every read at 0.321 ns or
                                                                                                                          more (record post-19).
21  The first build with the macro clock branches           high      After its setup repair, the post-route stage puts   post-16 and post-17 pass the slack check in every
    (post-15) missed hold at SRAM inputs at sign-off, by              a delay cell beside every SRAM input with under     mode at every corner (hold +0.013 ns at 14
    up to 0.273 ns at slow and 0.096 ns at fast: the tree             0.4 ns of hold at slow on the routed parasitics     threads, +0.016 ns at eight); signoff-11 puts the
    stage's estimate put the branches earlier against the             and over 1.5 ns of setup (709e38d).                 input that missed at +0.288 ns at slow (record
    registers than the extraction, and no stage after the                                                                 post-15).
    tree repaired hold at the macros.
22  The eight-thread build with the branch trim (post-20)   medium    Before its repair, the post-route stage makes each  post-21 (eight threads) passes the slack check
    passed setup by only 0.036 ns, on a length engine                 ``buf_1`` and ``buf_2`` whose net spans over        with 0.259 ns and post-22 (14 threads, signoff-12)
    path: a ``buf_1`` that the ECO stage's repair left on             400 um and whose output has under 0.5 ns of setup   with 0.270 ns; the rule upsized 21 and 19 buffers
    a 585 um net with eight loads held 132 fF before the              slack a ``buf_4`` (65e4997).                        (record post-19).
    final reroute, under the repair's transition aim, and
    239 fF after it (1.20 ns of delay).
==  ======================================================  ========  ==================================================  ==================================================

Sequence-restart ECO (release 1.1)
----------------------------------

Release 1.1 changes the packet protocol on release 1.0.3's routed database.
Finding D was settled in the specification (Sessions), and the change was
given, with the requirements and the specification, to one fresh reviewer,
who worked cases against the RTL of ``eco/restart/rtl``. Rows D to I come
from the plan; rows 23 to 29 are that reviewer's. Rows E and F name the
release build's runs (``runs/release-1.1.rst``). The restart model
(``formal/restart_messages.m``) found the case of row 23 on its own.

==  ======================================================  ========  ==================================================  ==================================================
#   failing case                                            severity  fix                                                 covered by
==  ======================================================  ========  ==================================================  ==================================================
D   After ``rst_n`` or BIST the numbers restart at 0. A     high      ``SESSION``, written by the host after each         Bench cases ``restart_10000``, ``restart_40000``,
    receiver at 10,000 ignores the first frame after the              restart, rides in every packet and NACK; NACKs of   ``bist_traffic``, ``restart_twice``,
    restart, and a NACK sent before it can be answered                another session are dropped; each write sets a      ``nack_across``, ``lost_across``, ``first_cycle``
    from the new numbering.                                           replay floor and sweeps the change table. The       and ``session_write``, inside the ``replay``,
                                                                      receiver shows only tiles of its current session.   ``reset_core`` and ``bist`` runs. Each passes on
                                                                                                                          1.1 and fails on release 1.0.3's RTL (record
                                                                                                                          ``tests/cases/bench_restart/base_failures.txt``).
E   Routing only the changed nets stops on this die         high      The round destroys every signal wire and routes     Record release-1.1 (eco-07): the route stage
    (DRT-1010 on untouched SRAM and pad nets, records                 the whole die again from a global route, with the   rerouted 67,671 nets with 0 router violations
    route-02 and eco-01), and repair limited to the                   base's layer adjustments; antenna rounds run with   after 3 antenna rounds; repair at slow, hold at
    patched cones cannot mend a base path that the                    the fill out, then fill. Since eco-09 every clock   fast, close, slew and clock stages follow, and
    reroute moves below its margin.                                   net whose wire still reaches its pins keeps its     sign-off's slack check on ``zionsville-restart``.
                                                                      wire through each route (row J). ``nets_rerouted``
                                                                      is recorded, not a goal; repair mends any path.
F   Eight new flip-flops of one register stitched into      medium    Each new flip-flop goes into the chain that is      The patch stage's chain lengths (2 x 1,014 and
    their nearest chain break the floorplan check's                   shortest at that moment, beside its nearest cell;   6 x 1,013, record release-1.1), the floorplan
    balance, and a removed flip-flop leaves the next                  the chain is bridged over each removed flip-flop    check and the scan shift check on the ECO's
    cell's scan input undriven.                                       (none is removed by this ECO).                      final netlist (signoff-14's own checks).
G   A host-written value's reset value is shared by every   medium    The reset value names no session: no NACK that      Bench case ``restart_twice`` (two restarts before
    restart, so a NACK (R, 1) could be answered across a              carries 0 is taken, the receiver sends none, and    the host's write, NACK carrying 0 dropped and
    second restart with the other numbering's packet.                 the host never writes 0.                            counted); restart model, seeded bug 2.
H   "Equal by the end of the first frame after enabling"    medium    The bound counts from the first frame after the     Every restart case ends with the receiver's
    cannot hold at the link budget.                                   restart in which no tile was deferred, sent as      picture bit-exact at that frame and checks that
                                                                      fallback or lost.                                   no older tile is shown over a newer one.
I   26 of 30 mutants is exactly the bar, and mutants in     medium    The restart cases run inside sign-off's             ``signoff run signoff/zionsville_restart.toml
    the new logic are caught only by restart cases.                   ``replay``, ``reset_core`` and ``bist`` runs.       --only design,bench,coverage,mutants``: mutants 27
                                                                                                                          of 30 and 18 of 20, coverage 99.70% of lines and
                                                                                                                          99.10% of branches (the one mutant in new logic,
                                                                                                                          ``nack_current`` stuck at 1, is caught by
                                                                                                                          ``replay``).
23  The first value after a restart had only to differ      high      The host never writes 0, and each write differs     Restart model: seeded bug 6 is the spec's old
    from 0 and the last value written. With 1 heard, 2                from ``S`` and from every value written since       rule and is caught; the model's host follows the
    written but unheard across a restart, and 1 written               ``S`` became current (a count that skips 0).        new rule and passes. Specification only; no RTL
    again, the new numbering runs under the receiver's                                                                    change.
    old session and finding D returns.
24  In plain 16-bit serial arithmetic a tile unchanged      medium    The receiver extends each number to 32 bits         Reference model receiver; specification. The
    for 32,768 packets compares as newer than its next                against the newest number of the session.           bench's runs stay under 32,768 packets, so the
    update, which is then ignored (from release 1.0.3).                                                                   bench does not reach it (listed in
                                                                                                                          ``signoff/pending``).
25  At the switch to a new session the rule did not say     low       The receiver asks under ``P`` for every number      Specification; restart model (its receiver asks
    which missed numbers are asked for, so two losses at              missed after the newest it had; those at or below   for any missed number, floor included).
    the write could leave a tile stale.                               the floor get "lost".
26  A cut frame of 60 bytes or less is padded by the MAC    low       Stated as a limit: such a tile can show a wrong     Specification only (listed in ``signoff/pending``).
    and passes the length rule.                                       colour until the next session replaces it.
27  The floor landed one cycle after ``SESSION`` changed.   low       The floor is set at the write's own edge; one       RTL change 3d84d2c; bench run ``registers``
                                                                      flip-flop fewer.                                    (floor off by one fails it).
28  The acknowledgement of one of two close ``SESSION``     low       Stated: it carries the written value or a later     Specification only.
    writes carries the second value.                                  one; bytes 52 to 55 hold the written value.
29  A write of 0 in traffic had no stated outcome.          low       Stated: the picture and NACK answers stop until     Specification only.
                                                                      the next write of another value.
==  ======================================================  ========  ==================================================  ==================================================

ECO round after release 1.1
---------------------------

These findings come from release 1.1's record. Each was shown on 1.1's own
files; the runs that cover them are eco-09 and eco-10 (record ``runs/eco-09.rst``),
eco-11 (record ``runs/eco-11.rst``) and eco-12 (record ``runs/eco-12.rst``).

==  ======================================================  ========  ==================================================  ==================================================
#   failing case                                            severity  fix                                                 covered by
==  ======================================================  ========  ==================================================  ==================================================
J   The round destroyed every wire, clock nets included,    high      Each stage that routes again holds every clock net  eco-12 (record eco-12): 1,859 of 1,874 clock nets
    before each whole-die route, so 1.0.3's tree got new              whose wire still reaches its pins as a special net  keep their wire byte for byte, the trunk its 236
    routes: ``clknet_1_1_0_clock_trunk_5`` went from 879              with its shapes copied, detaches its own wire for   segments, and the clock check passes at every
    to 1,592 um and skew at slow reached 0.629 ns, over               each detailed route, and keeps cells from under     corner (0.436, 0.353 and 0.293 ns at slow, typ and
    the 0.6 ns limit (1.1, signoff-14's own checks).                  clock wires on Metal2. Segments on Metal3 to        fast); signoff-16 and signoff-17 pass their clocks check.
                                                                      Metal5 keep signal wires at twice the spacing. A
                                                                      skew stage runs the clock check at three corners;
                                                                      the clock stage upsizes a one-load buffer behind
                                                                      the latest sinks when skew at slow is within 20 ps
                                                                      of 0.6 ns.
K   Four paths that the round moved the wrong way were      medium    Each was traced to its stage and cause: all four    The trace of each path on 1.0.3, 1.1 and eco-09
    not traced, and the record gave a wrong cause for the             were clock arrival from the reroutes of row J,      (record eco-09): ``rtx_1`` +0.441 ns, shift hold
    worst (``rtx_1`` to ``read_word``, +0.203 ns at slow:             with up to 0.077 ns from rerouted data nets. Row J  +0.243 ns, ``bist_done`` +0.939 ns on eco-09's
    ``read_word`` is not an ECO register, and the figure              mends the clock part.                               clock database.
    compared two bits).
L   Release 1.1 was not built in one run from an empty      medium    Release 1.1.1 is built by one ``make                Record release-1.1.1: eco-13, one ``make
    folder: its round's stages were redone in one folder              signoff-restart`` in a clean clone at its commit    signoff-restart`` from an empty folder at 2f1edd4,
    as the scripts changed, and sign-off was started by               with an empty build folder, and a second build of   wrote eco-12's final.gds, and signoff-18 ends
    hand after a database's date was set by hand.                     the round in another folder must repeat its GDS.    SIGNOFF OPEN on the routing tool row alone;
                                                                                                                          eco-14, the round again in another folder on a
                                                                                                                          copy of the base, wrote the same GDS, database and
                                                                                                                          netlist.
M   The README's targets table gave the IR limit as "at     low       The table gives both limits: signoff's 1.6% at      README, targets table.
    most 5%", which neither the locked configuration                  nominal power and the own check's 2% per rail at
    (1.6% at nominal power) nor the specification (2% per             1.25 times, with the figures of each release.
    rail at 1.25 times) holds.
O   The hold, close, slew and clock stages called           high      Pin access is left to the detailed route, which     eco-12 (record eco-12): every detailed route of
    ``pin_access`` before holding the clock nets, in the              then loads the die with the clock nets held, as     the hold and close stages reports that no held
    session that then routes, so the router kept its own              the route stage does in a session of its own.       clock net got a wire from the router; signoff-16:
    view and moved clock nets round the trunk's six base                                                                  no router violation, drc and lvs pass.
    markers: signal wires crossed the kept wires (eco-11,
    signoff-15: 129 shorts, 31 in LVS).
P   Each stage's ``repair_design`` split a long net with a  high      The slew stage judges setup on its extracted wires  eco-12 (record eco-12): the timing ECO stage took
    one-drive fanout buffer that the placement estimates              too, resizes cells on missing paths (flip-flops     the flow's reading from -0.768 to -0.169 ns and
    saw as short, so three stages chained three                       excepted), and takes no buffer under                the core pins over their limits from 5 to none;
    ``sg13g2_buf_1`` at 0.8 to 1.1 ns each once routed                ``sg13g2_buf_4`` and no delay cell. Its whole-die   signoff-16: setup at slow +0.107 ns, electrical
    (eco-11, signoff-15: setup at slow -1.578 ns).                    routes still made new misses, so a timing ECO       passes. The stage runs one round
                                                                      stage after the clock stage mends setup and         (``signoff/pending``, row ``restart_timing_eco``).
                                                                      transition on the routed database and routes only
                                                                      the changed nets, with every other net held.
==  ======================================================  ========  ==================================================  ==================================================

Strip writer mend (release 1.1.1)
---------------------------------

This finding came after release 1.1, from a soft video reset written while
the coder read strip 0 of a frame from bank B. It is mended in the ECO
(``eco/restart/rtl/strip_writer.v``), so the round lays it out with the
sequence-restart change.

==  ======================================================  ========  ==================================================  ==================================================
#   failing case                                            severity  fix                                                 covered by
==  ======================================================  ========  ==================================================  ==================================================
N   A soft video reset while a strip is coded cleared the   high      The bank select of the read word has no reset. It   Bench runs ``reset_coding`` (palette tiles) and
    strip writer's read bank select (reset by                         changes only with a read, so the word always        ``reset_mixed`` (lossless tiles among them) in
    ``rst_video_core_n``), so the coder's reads of bank B             comes from the bank the coder asked for. Read in    ``make restart-bench-extra`` and CI. Both pass,
    were answered from bank A, which the writer was                   the RTL, no other register on the read path is in   and ``make restart-bench-unmended`` sees both fail
    filling again: tiles of that strip were coded wrong               the video or link reset domain; the hand-over       with release 1.1's strip writer. Both also fail
    or not sent, against the interface's Soft video                   outputs are taken once at the hand-over, and the    and pass the same way at ``LANES`` = 4, in a build
    reset rule.                                                       coder, change table, rate control and packetizer    outside the bench's make rules.
                                                                      run on ``rst_core_n``.
==  ======================================================  ========  ==================================================  ==================================================

Kit rules in the GDS (release 1.1.2)
------------------------------------

These faults were found in release 1.0.3's GDS, which every 1.1 release
carries, with the kit's rules that signoff does not read: cuts inside a
pad, the deck's recommended rules, and an antenna count that sees the
macros' own wire (``mk/kit_rules.mk``). The base's flow is locked to
release 1.0.3, so the round mends the layout faults in a kit rules stage
after its timing ECO (``flow/zionsville/restart_rules.tcl``); the base's
own layout keeps them (README, Known issues). Figures for the base are from
its build post-29 at this release's commit; the stage's trial on the
base's final database is rules-01 (record ``runs/release-1.1.2.rst``).

==  ======================================================  ========  ==================================================  ==================================================
#   failing case                                            severity  fix                                                 covered by
==  ======================================================  ========  ==================================================  ==================================================
Q   pdngen joined the ring to the pads with TopVia1 and     high      The kit rules stage removes every power grid via    ``make kit-rules`` (cut tables of the kit's deck
    TopVia2 arrays laid over the pads' rails and bond                 on TopVia1 or TopVia2 that reaches into a block of  on the whole die, recommended rules on): post-29's
    pads, on the cells' own cuts at another pitch:                    the pad-ring cell's own cuts on that layer, read    GDS fails it with the figures at left; rules-01
    TV1.a 122,029, TV1.b 76,864, TV2.a 4,584 and TV2.b                from the kit's GDS (``scripts/restart/              and eco-15, release 1.1.2's build, pass it.
    8,420 markers. signoff reads no cut inside a pad.                 pad_cuts.py``); the cell joins the same two metals
                                                                      there itself.
R   The TopMetal2 stripe pairs (6 um lines 4 um apart)      medium    The upper line of each stripe pair moves up by      ``make kit-rules`` (``scripts/own/tm2_wide_space.py``):
    and the ring's north and south sides (6 um, 2 um                  1 um (or narrows where the move would come within   33 pairs on post-29's GDS, none on rules-01's; the
    apart) break TM2.bR, 5 um beside a line wider than                2 um of a pad's strap), the two ring lines narrow   kit deck's own TM2.bR finds none on either, since
    5 um over more than 50 um: 33 places. The kit's                   to 5 um, and pdngen joins TopMetal1 to TopMetal2    it takes the separation between TopMetal2 and its
    deck's TM2.bR finds none, and signoff runs no                     again on the changed shapes.                        own wide part. eco-15: none.
    recommended rule.
S   check_antennas counts an SRAM input's gate from the     high      Each net on an SRAM pin is read pin by pin; an      ``make antenna-strict`` (the kit's antenna deck,
    LEF and none of the macro's own wire (up to 41% of                SRAM input whose ratio on layers that no diffusion  counting a diode only from the metal that joins
    the limit), and the kit's deck counts a driver that               has joined is over 50 takes a diode at its pin,     it): post-29's GDS fails it at 222.1 on Metal4
    only a higher metal joins: post-29's GDS has a gate               and a cell input over 100 one beside its cell;      (four gates, 210.1 already on Metal3).
    at 222.1 on Metal4 against 200.                                   their nets alone are routed again.                  rules-01: no marker; eco-15 (61 diodes): none over
                                                                                                                          220, one gate at 202.9 off the SRAM nets.
T   Fill tiles of two polygons that meet at a corner came   low       GDS finishing erases both fill shapes of any pair   The kit's extra rules (``[decks] extra_rules``),
    0.24 um apart on Metal3 (M3Fil.b); the kit's extra                closer than MnFil.b or TMnFil.b; on post-29's       now set for both levels: signoff-19 ran them on
    rules, which hold the rule, were left out.                        stream, two Metal3 shapes go.                       eco-15 (drc passes; two Metal2 fill shapes were
                                                                                                                          erased); not run on the base this release.
U   The ECO's ``bist_done`` register without its reset      medium    None in the RTL: the four-state reset check runs    ``make ci-reset-x`` in CI: the mutant fails func
    value passed every CI test, since the Verilator                   in CI on both RTLs, with that mutant, which must    and bist (``bist_done`` unknown in 21 of 815
    benches start each register at 0.                                 fail it.                                            samples).
==  ======================================================  ========  ==================================================  ==================================================
