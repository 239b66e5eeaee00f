eco-11: release 1.1.1's first full build fails sign-off on shorts
=================================================================

eco-11 is the first build of the ECO round with the strip writer's mend
(design review, row N) and the first one of the clock-keeping round to
reach sign-off. Its clock meets the specification at every corner, but
the die has shorts between kept clock wires and signal wires, and a setup
miss at slow, so release 1.1.1 is not signed off. Release 1.1 stays the
current release.

Runs
----

- **post-27** (the base): a clean clone of 65749da with an empty build
  folder, ``make gds``, 72 minutes at 14 threads. ``final.gds`` md5
  1b4b7738dc9fe43a575faffda006f9f8, release 1.0.3's.
- **eco-11** (the round): ``make restart`` at 73dd595 in the same folder,
  153 minutes from the ECO's synthesis to the netlist. ``final.gds`` md5
  96d3d5e9ce7a194068357fff08707d86.
- **signoff-15**: ``make signoff-restart-run signoff-restart-bist`` on
  eco-11 at 780bca2, whose frozen table comes from eco-11's change lists
  (``make restart-frozen``). Of ``make signoff-restart-own``, reset X, scan
  shift, the floorplan check, supply EM and IR and the clock check were run
  part by part; the I/O timing report was not written.

Stage by stage (seconds): synth 56, diff 102, patch 393, route 1,189,
repair 92, hold 1,452, close 1,528, slew 2,878 (two rounds, 14 core pins
over before, none after), clock 1,201 (one buffer upsized), skew 91,
final 11, GDS about 170.

Verdicts
--------

.. code-block:: text

   signoff-15:  FAIL  slack        58 of 60 items passed
                  fail setup/func/slow_1p08V_125C: -1.5775 ns, word_arriving_2/Q to u_predictor.mapped[29]/D; 57 of 19326 endpoints miss
                FAIL  routing      3 of 14 items passed (414 violations, 129 shorts, and the top_layer tool row)
                FAIL  drc          3 of 10 items passed (M2.b 101, M2.e 19, M3.b 14, M3.e 3, M4.b 5, M4.e 4, M5.b 2)
                FAIL  lvs          24 of 25 items passed (31 shorts)
                PASS  gatesim      24 of 24; equiv, rtl, frozen, electrical, clocks, power, ir, mutants, coverage: pass
                SIGNOFF FAIL zionsville-restart (not signed off): 26 passed; failed: routing, drc, lvs, slack
   BIST power:  PASS  power (83.896 mW), ir

Own checks on eco-11, all passing: reset X in func, shift, capture and
bist; scan shift through 2 chains of 1,014 and 6 of 1,013 cells; the
floorplan check (routed utilisation 53.14%, no signal or clock wire above
Metal5 on 72,032 nets); supply EM at 1.25 times 44.9% (peak) and 44.1%
(BIST) of DCCURRENTDENSITY; IR at 1.25 times 0.520% and 0.511% on VDD.

Clock
-----

The clock check passes at every corner on signoff-15's parasitics:

=======  ================  ============  ================  ============
corner   1.0.3 insertion   1.0.3 skew    eco-11 insertion  eco-11 skew
=======  ================  ============  ================  ============
slow     2.928 ns          0.557 ns      2.990 ns          0.584 ns
typ      2.000 ns          0.447 ns      2.046 ns          0.473 ns
fast     1.458 ns          0.376 ns      1.496 ns          0.394 ns
=======  ================  ============  ================  ============

1,857 of the base's 1,874 routed clock nets keep 1.0.3's wire byte for
byte, and the trunk keeps its 236 segments. The slew stage's wires read
0.600 ns at slow, with ``strip_b_blue.mismatch_byte[2]`` and ``[0]`` latest
behind ``clock_mixed_60``; the clock stage upsized that buffer from
``sg13g2_buf_4`` to ``sg13g2_buf_8`` and the skew stage then read 0.584 ns.
Release 1.1 read 0.629 ns at slow. Every SRAM read keeps 0.352 ns or more
at slow (``sig_2``; ``rtx_1`` 0.412, ``strip_b_green`` 1.069), from ``make
sram-timing``'s script on signoff-15's session.

Shorts
------

Every router marker of signoff-15 lies between x = 1,700 and 1,950 um,
along the trunk, between ``clock_trunk_4_net`` or a leaf near it and a
signal net. ``drt::check_drc`` on the box from (1,700, 800) to (1,960,
1,800) um of each stage's database:

=====  =======
stage  markers
=====  =======
route  6
hold   273 (222 shorts)
close  337
slew   303
clock  321
final  321
=====  =======

The route stage's six are spacing markers of ``clock_trunk_4_net`` with
itself on Metal2. The route stage runs its detailed route in a session of
its own on the patch stage's database, where the clock nets are already
held, and it reports that no held net got a wire from the router. The hold,
close, slew and clock stages call ``pin_access`` before they hold the clock
nets, in the session that then routes. That call loads the router's view
of the die, which ``detailed_route`` reuses, so the router took the clock
nets as its own: each of those routes reports that all 1,874 held nets got
a wire from the router, which ``keep_detailed_route`` then dropped for the
kept one. The router moved the clock nets only round the six markers along
the trunk and laid signal wires where it had moved them, so the kept wires
short to those signal wires there. The close stage's own comment had
warned that with the nets held later in a session "the router would meet
special nets that it had taken as its own".

Since this record, the hold, close, slew and clock stages leave pin access
to the detailed route. The hold stage run that way on eco-11's repair
database (a trial in a scratch folder, same thread count) reports that no
held net got a wire from the router, and the same box then holds the six
markers of the route stage (6 spacing markers, no short) where eco-11's
hold stage had 273. The rest of the round has not run with it. A second
slew round, like each antenna round, reuses the router's view of its
stage's first detailed route; eco-11's second slew round added no markers
to the box, but that view was already the faulty one.

Setup at slow
-------------

The path that misses by 1.58 ns runs through a chain of three
``sg13g2_buf_1`` fanout buffers, one from each of the repair, close and slew
stages (``fanout31443``, ``fanout31489``, ``fanout31521``), each driving 136
to 185 fF at 0.8 to 1.1 ns, the same failure as on eco-09. The close stage's
pass on placement estimates mends slew and capacitance but runs no setup
repair after it, and the slew stage repairs slew alone.

Two trials of a mend followed, each in a scratch folder at 14 threads, judged by a
slow-corner session of the flow on the stage's own wires (the kit's
extraction scaled by 1.12). The same session reads -1.96 ns on eco-11's
slew database, where signoff-15 read -1.58 ns on the final one.

- A setup repair after the close stage's pass on estimates, run from the
  trial hold database above: the close stage's wires read -0.54 ns on 30
  endpoints, at ``slot_open[4]`` through ``fanout31448`` (eco-11's repair
  stage, ``sg13g2_buf_1``, 0.29 pF, 1.44 ns) and ``fanout31493`` (the
  close stage, ``sg13g2_buf_1``, 0.28 pF, 1.63 ns). The estimates see
  these nets as short, so the repair leaves them.
- In addition, no ``sg13g2_buf_1`` or ``sg13g2_buf_2`` in the repairs of
  the repair, close and slew stages, run from eco-11's route database
  through repair, hold and close: -1.12 ns on 25 endpoints at the same
  end point, because the resizer then took ``sg13g2_dlygate4sd3_1`` for
  the same fanout buffers (1.93 and 2.12 ns).

Neither change showed a gain, so both were taken out again. The trials
show that these nets look short on placement estimates and are long once
routed, so setup has to be judged and repaired on the extracted wires of
the round's last routes, which no stage does.

Picture
-------

``runs/patch-eco-11.png`` marks in red the cells that eco-11's round added
or resized (``make restart-pictures``'s commands on eco-11's files).

Open
----

- The router's view: mended as above and tried on the hold stage alone
  (twice: the second trial's hold stage also leaves the 6 markers).
- Setup at slow on the round's last wires: a setup repair on extracted
  parasitics after the slew stage's route, resizing the buffers of such
  chains, is the next mend; it is not written.
- Release 1.1.1 is not signed off; its round must run again with both
  mends, then sign-off, then the release build of design review row L.
