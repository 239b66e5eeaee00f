# Zionsville-KVM

Zionsville-KVM is the whole die of a KVM-over-IP extender in IHP SG13G2. It
takes one 1024x768, 60 Hz console on a 65 MHz pixel clock, codes every
changed 16x8 tile lossless (median predictor and adaptive Rice codes) or as
an exact palette, and sends it as UDP packets through an external MAC, with a
bit bucket that holds the link rate, a 16 KB retransmit ring answering NACKs,
interleaved USB and audio packets from a 4-bit auxiliary port, and
configuration over the link. The core runs at 100 MHz with 12 SRAMs, inside
an 80-pad ring. The die is one flat level, `zionsville`.

![Release 1.1.2, routed, with seal ring and fill](runs/routed.png)

Cells that the release 1.1.2 ECO round added or resized are red in
`runs/patch-1.1.2.png`.

Release 1.1.2 is the current release: signoff-19 on its build eco-15
ends SIGNOFF OPEN under `zionsville-restart` with only the routing
check's `tool:` row open, as for releases 1.0.3 to 1.1.1, and its drc now
runs the kit's extra rules too (`runs/release-1.1.2.rst`). It mends faults of
release 1.0.3's layout that the signoff command does not show (Known
issues): the project's own kit rules and strict antenna checks pass on its
GDS, and so do the other own checks (skew 0.434 ns at slow against 0.6).
Releases 1.1.1 (commit 2f1edd4), 1.1 (63f5bdd) and 1.0.3 (20d29b7) stay
signed off as SIGNOFF OPEN on the routing row and carry those layout
faults; 1.1 and 1.0.3 also have the soft video reset fault that 1.1.1
mends (integration notes, Known limitations), and 1.1 misses the clock
check's skew limit at slow (0.629 ns against 0.6, row `restart_clock_skew`
in `signoff/pending`).

## Known issues

Faults of the layout that the signoff command does not show: its drc reads
no cut inside a pad and runs none of the kit deck's recommended rules, and
its antenna check counts neither a macro's own wire nor where a driver
joins. `make kit-rules` and `make antenna-strict` find them on the GDS
(design review, rows Q to T). Release 1.1.2 mends each in its round. The
base level `zionsville` (`signoff/zionsville.toml`) is built by release
1.0.3's locked flow, so its layout keeps all but the fill; the figures
below are its build post-29, whose database is release 1.0.3's.

| item | base `zionsville` (post-29) | release 1.1.2 (eco-15) |
|---|---|---|
| `zionsville:drc:rule/TV1.a`, `TV1.b` | 122,029 and 76,864 markers: the power grid's TopVia1 arrays over the pads' rails and bond pads, on the cells' own cuts | none |
| `zionsville:drc:rule/TV2.a`, `TV2.b` | 4,584 and 8,420 markers, the same over the bond pads and the VDD pads' rails | none |
| `zionsville:drc:rule/TM2.bR` | 33 pairs of TopMetal2 lines 4 um (stripes) or 2 um (ring) apart beside 6 um lines, against 5 um | none |
| `zionsville:antenna` (strict deck) | 222.1 on Metal4 against 200, inside the auxiliary FIFO's SRAM at `A_BIST_ADDR[1]` (`net24763`) | one gate over 200: 202.9 at `hold30649` on `vid_r_core[7]`, which stands under 220 |
| `zionsville:drc:rule/M3Fil.b` | two Metal3 fill tiles 0.24 um apart in release 1.0.3's GDS; GDS finishing now erases both (seen in its log; the kit's extra rules were not run on the new GDS) | none (signoff-19, extra rules) |

Releases 1.1 and 1.1.1 have the TopVia and TopMetal2 faults too, since no
round before 1.1.2's touched the grid. Their fill and their antenna ratios
come from their own routes and were not measured; the base's figures are
release 1.0.3's own (post-29's database is 1.0.3's). Releases before 1.0.3
were not measured.

## Release 1.1.2

Release 1.1.2 is release 1.1.1's round with a kit rules stage after the
timing ECO stage (`flow/zionsville/restart_rules.tcl`), on the routed
database; the RTL, the bench and the base's flow are 1.1.1's.

- Pad cuts: every TopVia1 or TopVia2 array of the power grid that reaches
  into a block of a pad-ring cell's own cuts goes (240 and 30 in eco-15);
  the blocks are read from the kit's GDS (`scripts/restart/pad_cuts.py`).
- TopMetal2: the upper line of each stripe pair moves up by 1 um, and the
  ring's north and south lines narrow to 5 um; pdngen joins TopMetal1 to
  TopMetal2 again on the changed lines.
- Antennas at the SRAMs: each net on an SRAM pin is read pin by pin with
  `check_antennas -verbose`; an SRAM input over 50 on the layers that no
  diffusion has joined, or a cell input there over 100, takes a diode
  (61 in eco-15). Their nets alone are routed again, with every other net
  held.
- GDS finishing erases each pair of fill shapes closer than MnFil.b or
  TMnFil.b (two Metal2 shapes in eco-15's GDS), and signoff runs the kit's
  extra rules (`[decks] extra_rules = true`).
- Release commit f356c54; the commits that add its record and this README
  change no build input. eco-15 was built in one folder: the base
  from an empty folder at 7c84ce0 (release 1.0.3's base inputs), its GDS
  streamed again at 2113b22, and `make restart` on it with 2113b22's build
  inputs, which later commits do not change. final.gds md5
  a8c16febe77e119ca8860f124f38383b; the base's final.gds at the same commit
  is 657bbc2251eab8ebc1dd2decf83c7ca5 (release 1.0.3's database, fill
  mended). No second build was made.
- Rebuild: `make signoff-restart` in a clean checkout of f356c54
  with an empty build folder; `make restart` stops at the GDS. `make
  signoff` rebuilds the base and runs its sign-off (not run at this
  release); its GDS now has the mended fill, so it is release 1.0.3's
  database, not its GDS.
- Record: `runs/release-1.1.2.rst`.

## Release 1.1.1

Release 1.1.1 is release 1.1's ECO with a mend of the strip writer, whose
read bank select a soft video reset cleared while the coder still read a
strip from bank B, so that strip was coded wrong or not sent
(`eco/restart/rtl/strip_writer.v`; bench runs `reset_coding` and
`reset_mixed`, which `make restart-bench-unmended` shows failing without
the mend).

- The round: as release 1.1's (below), with three changes to the layout
  work. The routes keep release 1.0.3's clock wires, held as they are, and
  a skew stage judges skew and insertion at slow, typ and fast before the
  final stage. The slew stage judges setup on its own extracted wires too,
  resizes cells on missing paths, and takes no buffer under `sg13g2_buf_4`
  and no delay cell. A timing ECO stage after the clock stage mends
  the last setup and transition misses on the routed database and routes
  only the changed nets, with every other net held.
- Release commit 2f1edd4, at which eco-13 was built from an empty folder;
  the commits that add its record and this README change no build input.
  final.gds md5 25e8c86c729d24f4ee4bca27b7aae8ef (build eco-13, equal to
  eco-12's, repeated by eco-14); the base's final.gds in the same build is release 1.0.3's
  (1b4b7738dc9fe43a575faffda006f9f8). A second build of the round,
  eco-14, in another folder at the same commit, repeats the GDS, the final
  database and the netlist byte for byte.
- Rebuild: `make signoff-restart` in a clean checkout of 2f1edd4 with
  an empty build folder (it builds the base first, at the Makefile's 14
  threads); `make restart` stops at the GDS. `make signoff` rebuilds and
  signs off release 1.0.3, the base.
- Release 1.1.1 is rebuilt in a clean checkout of 2f1edd4; the tree's
  scripts now build 1.1.2. Release 1.1's round, whose scripts differ, is
  rebuilt by `make signoff-restart` in a clean checkout of its commit
  63f5bdd.
- Record: `runs/release-1.1.1.rst`.

## Release 1.1

Release 1.1 is a functional ECO on release 1.0.3's routed database. Every
packet now carries `SESSION`, a 16-bit value that the host writes after
each restart, and every NACK names the session it asks about, so a
receiver never takes a packet of the numbering from before a restart for a
later one (specification, Sessions; design review, findings D to I and
rows 23 to 29). The change is in `eco/restart/` (seven modules, the bench
and the design description); `rtl/`, `tb/` and `flow/` stay as release
1.0.3 left them, and at 63f5bdd the round's scripts are
`flow/zionsville/restart_*.tcl`.

- The round: the ECO RTL is synthesized with the block's script, the
  register difference is proved against the base netlist (215 registers
  changed, 23 added), and their cones are copied into 1.0.3's final
  database. The new flip-flops go into the shortest scan chains, the new
  cells are placed with the base locked, and each new flip-flop then hangs
  on the nearest clock leaf with room (one new leaf). The die is routed
  again, setup is repaired at slow and hold at fast, and a close stage
  repairs setup on the last route. A slew stage and a clock stage then
  judge data transition at slow and clock transition at typ on the final
  wires.
- Release commit 63f5bdd, which adds `runs/release-1.1.rst` (the round's
  scripts as of aebfe36; eco-07 was built at 8a4cc17); final.gds md5 98155a051e1cfd18c742eef1dc1588d5 (build eco-07,
  repeated by eco-08); the base's final.gds in the same build is release
  1.0.3's (1b4b7738dc9fe43a575faffda006f9f8).
- Rebuild 1.1: `make signoff-restart` in a clean checkout of 63f5bdd (it builds the
  base first, at the Makefile's 14 threads); `make restart` stops at the
  GDS. Rebuild 1.0.3: `make signoff`.
- Record: `runs/release-1.1.rst`.

| release | commit | final.gds md5 | record |
|---|---|---|---|
| 1.1.2 | f356c54 | a8c16febe77e119ca8860f124f38383b | `runs/release-1.1.2.rst` |
| 1.1.1 | 2f1edd4 | 25e8c86c729d24f4ee4bca27b7aae8ef | `runs/release-1.1.1.rst` |
| 1.1 | 63f5bdd | 98155a051e1cfd18c742eef1dc1588d5 | `runs/release-1.1.rst` |
| 1.0.3 | 20d29b7 | 1b4b7738dc9fe43a575faffda006f9f8 | `runs/release-1.0.3.rst` |
| 1.0.2 | eda4380 | 6abb51007ffcc23b5344e74581f90c8a | `runs/release-1.0.2.rst` |
| 1.0.1 | b4571de | 31f9b305f38bd2599390f465ffd8b45f | `runs/release-1.0.1.rst` |
| 1.0 | ba94d14 | 31f9b305f38bd2599390f465ffd8b45f | `runs/release-1.0.rst` |

## Targets

Figures from signoff-19 and its own checks on eco-15 (release 1.1.2),
beside signoff-18 on eco-13 (release 1.1.1), release 1.1's signoff-14 and
release 1.0.3's signoff-12. The figures of 1.1 and 1.1.1 are in
`runs/release-1.1.1.rst`, those of 1.1.2 in `runs/release-1.1.2.rst`.

| target | specification | 1.0.3 (signoff-12) | 1.1 (signoff-14) | 1.1.1 (signoff-18) | 1.1.2 (signoff-19) |
|---|---|---|---|---|---|
| setup, func and bist | 10 ns at slow | +0.270 ns | +0.203 ns (`rtx_1` read) | +0.107 ns (`word_index_2[0]` to `mapped[29]`) | +0.107 ns (the same path) |
| hold at fast | 0 ns | +0.013 ns (`tx_d[5]`) | +0.021 ns (`tx_d[5]`) | +0.024 ns (`tx_d[5]`) | +0.024 ns (`tx_d[5]`) |
| SRAM reads at slow | +0.2 ns | 0.270 ns or more | 0.203 ns or more | 0.290 ns or more (`sig_2`) | within the setup figure; not read per macro |
| shift setup / hold | 40 ns / 0 ns | +1.213 / +0.049 ns | +1.142 / +0.054 ns | +0.809 / +0.091 ns | +0.812 / +0.091 ns |
| slew, capacitance, fanout | Liberty limits | met | met | met | met |
| clock transition | 150 ps at typ | 134 ps | 131.4 ps | 113.0 ps | 113.0 ps |
| clock insertion / skew, slow | own check | 2.928 / 0.557 ns | 3.077 / 0.629 ns: skew over 0.6, a listed miss | 2.760 / 0.436 ns | 2.759 / 0.434 ns |
| power, IR | IR at most 1.6% at nominal power (signoff); 2% per rail at 1.25 times the power (own check) | 87.3 mW; 0.516% VDD, 0.488% VSS at 1.25 times | 87.7 mW, 0.42% (signoff); 0.523% VDD, 0.491% VSS at 1.25 times | 86.8 mW, 0.408% (signoff); 0.510% VDD, 0.481% VSS at 1.25 times | 86.8 mW, 0.447% (signoff); 0.558% VDD, 0.508% VSS at 1.25 times |
| utilization | 53% +/- 0.5 | 52.89% | 53.23% | 53.28% (signoff), 53.16% (own) | 53.28% (signoff), 53.16% (own) |
| DRC, LVS | clean | 0 markers, 25 of 25 | 0 markers, 25 of 25 | 0 markers, 25 of 25 | 0 markers, extra rules included; 25 of 25 |
| equivalence, RTL, bench | equal, all pass | pass | pass (24 gate-level runs) | pass (24 gate-level runs) | pass (24 gate-level runs) |
| mutants, coverage | 26 of 30; 90% | 26 of 30, 18 of 20; 99.2%, 98.8% | 27 of 30, 18 of 20; 99.70%, 99.10% | 27 of 30, 18 of 20; 99.70%, 99.10% | 27 of 30, 18 of 20; 99.70%, 99.10% |
| scan, reset X | balanced; no X | pass | pass (2 x 1,014, 6 x 1,013) | pass (2 x 1,014, 6 x 1,013) | pass (2 x 1,014, 6 x 1,013) |
| frozen table and ECO goals | ports, pins, tree, placement | n/a | pass; 4,368 added, 1,640 removed, 32 resized, 14 moved | pass; 4,390 added, 1,640 removed, 69 resized, 38 moved | pass; 4,390 added, 1,640 removed, 69 resized, 38 moved (the 61 diodes not counted) |
| kit rules, strict antennas | no marker (own checks) | TV1, TV2, TM2.bR and an antenna at 222.1 (post-29) | as 1.0.3 in the grid; the rest not measured | as 1.0.3 in the grid; the rest not measured | no marker; one antenna at 202.9 stands under 220 |

The shift figures are the worst of each mode's checks at any corner (1.1.1:
reset recovery at slow, +0.809 ns; hold at fast, +0.091 ns; 1.1.2: reset
recovery at slow, +0.812 ns; hold at fast, +0.091 ns).

## Checks

Sign-off is the installed `signoff` command, which the project needs and
does not contain; only its SIGNOFF PASS counts as signed off. The project's
own scripts cover what it does not measure, each with a case that shows it
failing on a bad input (`make own-checks-selftest`, `make flow-check-faults`,
`make handoff-check-faults`):

| check | what it judges | command |
|---|---|---|
| scan shift | every chain shifts bit for bit from `vid_g` to `tx_d` on the final netlist | `make scan-shift NETLIST=...` |
| reset X | no control output unknown after reset in func, shift, capture and bist; `tx_d` in shift after a full flush | `make reset-x NETLIST=...` |
| supply EM | every supply segment and cut under 60% of DCCURRENTDENSITY at 1.25 times the current, peak and BIST workloads | `make supply-reports` |
| IR at 1.25 times | static drop at most 2% per rail at 1.25 times the power, peak and BIST workloads | `make supply-reports` |
| clock | insertion from the pad and skew over every `clk_core` sink at each corner, SRAM clock pins included, and the trunk's width | `make clock-check` |
| floorplan | utilisation, keep-outs, pads by side, macro orientation, chains, routing layers | `make flow-check` |
| hand-off views | each view read back in a fresh session | `make handoff-check` |
| kit rules | the kit's cut tables (Via1 to TopVia2) and TopMetal2 on the whole GDS, recommended rules on, and TM2.bR by its own space check | `make kit-rules KIT_RULES_GDS=...` |
| strict antennas | a copy of the kit's antenna deck that counts a diode or driver only from the metal that joins it; a ratio up to 220 stands | `make antenna-strict KIT_RULES_GDS=...` |

signoff's drc reads no cut inside a pad and runs none of the deck's
recommended rules, and its antenna check reads the macros' LEF, which
leaves out their own wire: the two checks above cover those, and
`make kit-rules-faults` sees both fail on the base's GDS (Known issues).

signoff's routing check counts the 62 signal ports as nets above Metal5,
because their pins are the bond pads' own TopMetal2. That item stays open
in `signoff/pending` as a `tool:` row, and the floorplan check's wire-layer
part stands in for it: no routed signal or clock wire is above Metal5.

## Layout

| path | contents |
|---|---|
| `rtl/` | Verilog, one module per file; `zionsville` is the top with its pads |
| `tb/` | self-checking top-level testbench and its receiver model |
| `model/` | reference model in Python with its round-trip tests |
| `formal/` | Murphi models of the retransmit and replay rules |
| `flow/` | synthesis, constraints by mode, floorplan, power grid, scan, placement, clock tree, routing, ECO and hand-off scripts |
| `signoff/` | sign-off configuration, the locked limits and the list of open items |
| `doc/` | specification, interface, integration notes, design review and pinout |
| `runs/` | run table, run records, report excerpts and layout pictures |
| `scripts/` | GDS finishing, pinout, layout pictures, hand-off read-back and the project's own checks |
| `tests/` | unit benches, test inputs, and the reset and scan simulations |

## Tools

The flow uses the installed OpenROAD, Yosys (with `read_slang`), OpenSTA,
Verilator, Icarus Verilog, KLayout, the `signoff` command and the IHP
SG13G2 PDK under `$PDK_ROOT`. `make model` needs `rumur` (Debian package)
and runs outside CI.

## Test command

```
make -j3 ci
```

It runs `signoff run signoff/zionsville.toml --only lock,design,bench,coverage,mutants`,
the same function checks on `signoff/zionsville_restart.toml` with the
restart bench's extra runs,
the model's tests, the bench runs beyond sign-off's twelve
(`make bench-extra`), the four-state reset check on the RTL of release
1.0.3 and of the ECO, with a mutant of the ECO's that it must catch
(`make ci-reset-x`), and the flow through global placement with its early
sign-off run and the floorplan checks. `.ci/run` installs what is missing
and calls it. `build/` may be a link to a scratch folder, for example
`ln -s /var/cache/zionsville build`.

The Makefile's defaults are 14 threads on cores 0 to 13 (`THREADS`,
`FLOW_CPUS`, `SIGNOFF_CPUS`), the count that releases 1.0 to 1.1.1 were
built with. The tree and routing results depend on the thread count
(the placement database was the same at 8 and 14 threads in post-10 and
post-12, and again in post-15 and post-17), and a stage's stamp holds it.
With release 1.0's flow the SRAM reads of `sig_2` missed setup at slow at
eight threads (post-09); with release 1.0.2's and 1.0.3's, the
eight-thread builds pass the slack check (post-17, post-21).

`make mutant-evidence` runs the proofs and the BIST probe case for the six
mutants that survive sign-off's bench, outside CI (about 13 minutes on one
core, each proof bounded at 300 s). It ends non-zero while
`rate_control.v:83` is not settled.

`make signoff` rebuilds every stage from the checkout to the GDS, runs the
full sign-off with the BIST workload's power and IR beside it, and then the
project's own checks. In post-06 the stages took about 51 minutes from
synthesis to the GDS with 14 threads on free cores (72 minutes on eight
cores in post-08), and the sign-off run 36 to 45 minutes with `-j 8`. `make handoff` writes the
hand-off views (GDS, LEF, Liberty and SPEF for slow, typ and fast, netlists
with and without supplies, SDC for func, shift and bist) from the final
database into one folder and reads each back; `make pinout` writes
`doc/pinout.rst`.
