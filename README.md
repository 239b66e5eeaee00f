# Zionsville-KVM

Zionsville-KVM is the whole die of a KVM-over-IP extender in IHP SG13G2. It
takes one 1024x768, 60 Hz console on a 65 MHz pixel clock, codes every
changed 16x8 tile lossless (median predictor and adaptive Rice codes) or as
an exact palette, and sends it as UDP packets through an external MAC, with a
bit bucket that holds the link rate, a 16 KB retransmit ring answering NACKs,
interleaved USB and audio packets from a 4-bit auxiliary port, and
configuration over the link. The core runs at 100 MHz with 12 SRAMs, inside
an 80-pad ring. The die is one flat level, `zionsville`.

![Release 1.1, routed, with seal ring and fill](runs/routed.png)

Cells that the release 1.1 ECO round added or resized are red in
`runs/patch-1.1.png`.

Release 1.1 is the current release: signoff-14 on its build eco-07 ends
SIGNOFF OPEN under `zionsville-restart` with only the routing check's
`tool:` row open, the same item that stays open for release 1.0.3
(`runs/release-1.1.rst`). The `--release` run fails on that item alone,
since nothing may stay open there. Of the project's own checks on 1.1,
the clock check fails at slow: skew 0.629 ns over its 0.6 ns limit, from
one late strip register behind a one-load clock buffer (row
`restart_clock_skew` in `signoff/pending`); the others pass. Release 1.0.3
(commit 20d29b7) stays signed off as SIGNOFF OPEN on the routing row.

Release 1.1.1 is not yet a release. It adds to release 1.1's ECO a mend
of the strip writer, whose read bank select a soft video reset cleared
while the coder still read a strip from bank B, so that strip was coded
wrong or not sent (`eco/restart/rtl/strip_writer.v`; bench runs
`reset_coding` and `reset_mixed`, which `make restart-bench-unmended` shows
failing without the mend). Its ECO round keeps release 1.0.3's clock wires
through its routes, judges skew at three corners, and ends with a timing
ECO stage that mends setup and transition on the routed database, routing
only the changed nets. Its build eco-12 (`runs/eco-12.rst`, final.gds md5
25e8c86c729d24f4ee4bca27b7aae8ef) ends SIGNOFF OPEN in signoff-17 with
only routing's `tool:` row open, as 1.0.3 and 1.1 do: setup at slow
+0.107 ns, hold +0.024 ns, no router violation, DRC and LVS clean, 24
gate-level runs, and the clock check passes at every corner (skew 0.436,
0.353 and 0.293 ns at slow, typ and fast). Its release build from an
empty folder and release record have not been made (row
`restart_release_build` in `signoff/pending`), so release 1.1 stays the
current release. The first build, eco-11, had failed on shorts along the
trunk and a setup miss of 1.58 ns (`runs/eco-11.rst`).
Release 1.1's build is the one at commit 63f5bdd.

## Release 1.1

Release 1.1 is a functional ECO on release 1.0.3's routed database. Every
packet now carries `SESSION`, a 16-bit value that the host writes after
each restart, and every NACK names the session it asks about, so a
receiver never takes a packet of the numbering from before a restart for a
later one (specification, Sessions; design review, findings D to I and
rows 23 to 29). The change is in `eco/restart/` (seven modules, the bench
and the design description); `rtl/`, `tb/` and `flow/` stay as release
1.0.3 left them, and the round's scripts are `flow/zionsville/restart_*.tcl`.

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
| 1.1 | 63f5bdd | 98155a051e1cfd18c742eef1dc1588d5 | `runs/release-1.1.rst` |
| 1.0.3 | 20d29b7 | 1b4b7738dc9fe43a575faffda006f9f8 | `runs/release-1.0.3.rst` |
| 1.0.2 | eda4380 | 6abb51007ffcc23b5344e74581f90c8a | `runs/release-1.0.2.rst` |
| 1.0.1 | b4571de | 31f9b305f38bd2599390f465ffd8b45f | `runs/release-1.0.1.rst` |
| 1.0 | ba94d14 | 31f9b305f38bd2599390f465ffd8b45f | `runs/release-1.0.rst` |

## Targets

Figures from signoff-14 and its own checks on eco-07 (release 1.1) beside
release 1.0.3's signoff-12. Every figure of both is in
`runs/release-1.1.rst`.

| target | specification | 1.0.3 (signoff-12) | 1.1 (signoff-14) |
|---|---|---|---|
| setup, func and bist | 10 ns at slow | +0.270 ns | +0.203 ns (`rtx_1` read) |
| hold at fast | 0 ns | +0.013 ns (`tx_d[5]`) | +0.021 ns (`tx_d[5]`) |
| SRAM reads at slow | +0.2 ns | 0.270 ns or more | 0.203 ns or more |
| shift setup / hold | 40 ns / 0 ns | +1.213 / +0.049 ns | +1.142 / +0.054 ns |
| slew, capacitance, fanout | Liberty limits | met | met |
| clock transition | 150 ps at typ | 134 ps | 131.4 ps |
| clock insertion / skew, slow | own check | 2.928 / 0.557 ns | 3.077 / 0.629 ns: skew over 0.6, a listed miss |
| power, IR | IR at most 1.6% at nominal power (signoff); 2% per rail at 1.25 times the power (own check) | 87.3 mW; 0.516% VDD, 0.488% VSS at 1.25 times | 87.7 mW, 0.42% (signoff); 0.523% VDD, 0.491% VSS at 1.25 times |
| utilization | 53% +/- 0.5 | 52.89% | 53.23% |
| DRC, LVS | clean | 0 markers, 25 of 25 | 0 markers, 25 of 25 |
| equivalence, RTL, bench | equal, all pass | pass | pass (24 gate-level runs) |
| mutants, coverage | 26 of 30; 90% | 26 of 30, 18 of 20; 99.2%, 98.8% | 27 of 30, 18 of 20; 99.70%, 99.10% |
| scan, reset X | balanced; no X | pass | pass (2 x 1,014, 6 x 1,013) |
| frozen table and ECO goals | ports, pins, tree, placement | n/a | pass; 4,368 added, 1,640 removed, 32 resized, 14 moved |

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
(`make bench-extra`), and the flow through global placement with its early
sign-off run and the floorplan checks. `.ci/run` installs what is missing
and calls it. `build/` may be a link to a scratch folder, for example
`ln -s /var/cache/zionsville build`.

The Makefile's defaults are 14 threads on cores 0 to 13 (`THREADS`,
`FLOW_CPUS`, `SIGNOFF_CPUS`), the count that releases 1.0 to 1.0.3 were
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
