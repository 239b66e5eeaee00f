# Zionsville-KVM

Zionsville-KVM is the whole die of a KVM-over-IP extender in IHP SG13G2. It
takes one 1024x768, 60 Hz console on a 65 MHz pixel clock, codes every
changed 16x8 tile lossless (median predictor and adaptive Rice codes) or as
an exact palette, and sends it as UDP packets through an external MAC, with a
bit bucket that holds the link rate, a 16 KB retransmit ring answering NACKs,
interleaved USB and audio packets from a 4-bit auxiliary port, and
configuration over the link. The core runs at 100 MHz with 12 SRAMs, inside
an 80-pad ring.

![Routed chip with seal ring and fill, run post-22 (signoff-12, release 1.0.3)](runs/routed.png)

The die is one flat level, `zionsville`, so there is no hierarchy whose
timing would have to be joined: signoff times the whole die flat.

Release 1.0.3, post-22, was built by `make signoff` at the Makefile's
defaults (14 threads) from a clean clone with an empty build folder, with
the flow of commit 65e4997, and judged by its full sign-off run signoff-12
and the release run. It keeps release 1.0's RTL and the outline fixed at
RTL freeze: core 2,782.08 um, die 3,460 um, 52.89% used. signoff-12 ends
SIGNOFF OPEN. Every check passes but one item, the `tool:` row on the
routing check's top layer, which the floorplan check stands in for (see
Checks). That covers DRC (0 markers), LVS, setup and hold in every mode at
every corner, slew, capacitance and fanout, clocks, antennas, power, IR,
equivalence, the bench on RTL and netlists, coverage and mutants.
signoff-12 wrote `runs/signoff.csv` anew (`--record`), and the release run
on the same build passes the record check, 19 of 19, and fails on the
`tool:` row alone. The own checks pass as well: EM and IR on
both workloads, clock insertion and skew at every corner, the trunk, reset
X, scan shift and the floorplan. Every SRAM read at slow has 0.270 ns or
more at 14 threads and 0.321 ns or more at eight, against the +0.2 ns aim.
The open row and the bench's known weaknesses stand in `signoff/pending`,
the six surviving mutants among them: `make mutant-evidence` proves four
equivalent (one of them in part), kills one with the BIST probe build and
leaves one argued. The run records take each class of miss from cause to
fix (`runs/signoff-08.rst`, `runs/post-07.rst`, `runs/signoff-09.rst`,
`runs/post-10.rst`, `runs/post-15.rst`, `runs/post-19.rst`).

## Release 1.0.3

Release 1.0.3 is release 1.0.2's RTL, constraints and clock tree with the
SRAM clock branches trimmed on the first routed parasitics and one-drive
buffers on long near-critical nets upsized before the post-route repair
(record `runs/post-19.rst`). Its build, post-22, has `final.gds` md5
1b4b7738dc9fe43a575faffda006f9f8. The commit that adds its record
(`runs/release-1.0.3.rst`) is the release commit.

- Rebuild: `make signoff` in a clean checkout, at the Makefile's defaults of
  14 threads on cores 0 to 13 (`THREADS=14 FLOW_CPUS=0-13`). post-22 is
  such a build, from an empty build folder (its clone was fast-forwarded
  from 78696d1 to 65e4997, a change to the post-route script alone, before
  that stage ran); a second build of 65e4997 in another folder (post-23)
  repeated its `final.gds` byte for byte.
- Closed since 1.0.2: `sig_2`'s reads. The ECO stage, on the drt stage's
  extracted wires, takes one buffer off each SRAM clock branch that comes
  over 0.08 ns late against the registers' 2nd percentile (four of the
  twelve), and the post-route stage judges SRAM input hold on the rerouted
  branches. Every SRAM read at slow has 0.270 ns or more (0.138 ns in
  1.0.2). A build at eight threads (post-21) passes setup and hold at
  sign-off with +0.259 ns, every read at 0.321 ns or more; its first try
  (post-20) passed at only +0.036 ns on a logic path behind a one-drive
  buffer that the final reroute slowed, which 65e4997 closes.
- Open: the `tool:` row on the routing check's top layer, which fails
  `signoff run --release` as in every release.

## Release 1.0.2

Release 1.0.2 is release 1.0's RTL and constraints with a new clock tree
for the twelve SRAMs, drivers and placement for their read data, and hold
delay cells at their inputs after the route (record `runs/post-15.rst`).
Its build, post-16, has `final.gds` md5 6abb51007ffcc23b5344e74581f90c8a.
The commit that adds its record (`runs/release-1.0.2.rst`) is the release
commit.

- Rebuild: `make signoff` in a clean checkout, at the Makefile's defaults of
  14 threads on cores 0 to 13 (`THREADS=14 FLOW_CPUS=0-13`). A clean
  `make final gds` of 709e38d at those defaults repeated post-16's
  `final.gds` byte for byte.
- Closed since 1.0.1: the macro clock pins are no longer the latest sinks.
  Each SRAM's clock leaves the tree on a branch of its own, timed at the
  tree stage to reach the early side of the register sinks; the read cones'
  long nets get strong drivers, and the post-route stage repairs on
  sign-off's slow parasitics. Every SRAM read at slow has 0.138 ns or more
  at 14 threads (0.055 ns in 1.0.1), eleven of the twelve macros 0.446 ns
  or more. A build at eight threads from a clean clone (post-17) passes
  setup and hold at sign-off, with every read at 0.204 ns or more.
- Open: the `tool:` row on the routing check's top layer, which fails
  `signoff run --release` as in 1.0 and 1.0.1. `sig_2`'s reads at 14
  threads keep 0.138 ns, 0.06 ns short of the +0.2 ns aim, because the
  tree stage's estimate of its clock branch is 0.19 ns more favourable than
  sign-off's extraction (pending row `sram_reads`, closed in release
  1.0.3). A trial that trims the branches on the routed parasitics
  (post-18, branch `post-18-trim`, not on main) gave every read 0.264 ns
  or more, with hold at fast at +0.006 ns, and had no full sign-off.

## Release 1.0.1

Release 1.0.1 is release 1.0's design and flow, rebuilt from a clean clone
of commit 7b03cb0 with an empty build folder as a new user would (post-14),
and judged by signoff-10 and `signoff run --release`. Its `final.gds` has
md5 31f9b305f38bd2599390f465ffd8b45f, release 1.0's. The commit that adds
its record (`runs/release-1.0.1.rst`) is the release commit.

- Rebuild: `make signoff` in a clean checkout, at the Makefile's defaults of
  14 threads on cores 0 to 13 (`THREADS=14 FLOW_CPUS=0-13`).
- Closed since 1.0: the Makefile's defaults are the release's thread count,
  the records name no scratch folder, the bench covers a drop after a soft
  video reset and a request queued behind a soft link reset, the reset X
  check covers the capture state, and `make mutant-evidence` holds the
  evidence for the six surviving mutants.
- Open: the `tool:` row on the routing check's top layer, which fails
  `signoff run --release` as in 1.0. The SRAM read class keeps 0.055 ns at
  slow, short of the +0.2 ns aim, and the same flow at eight threads
  misses it (pending row `sram_reads`). Read cone drivers that close it at
  14 and 8 threads took the clock skew at slow to 0.639 ns, over its
  0.6 ns limit, and are not in the release (record post-10).

## Release 1.0

Release 1.0 is the design of commit da54879, built from an empty build
folder as post-08 and judged by signoff-09. The commit that adds its record
(`runs/release-1.0.rst`) is the release commit. Every figure below names
its run.

- Closed: every check of signoff-09 but one, and every own check. Setup at
  the scan inputs, the SRAM pins' transition and capacitance and the clock
  skew at slow were the last classes to close (records post-07, post-08,
  signoff-09).
- Open: the `tool:` row on the routing check's top layer. `signoff run
  --release` on the same build ends SIGNOFF FAIL on that row alone (29
  checks pass), because under `--release` a pending row fails instead of
  standing open. The floorplan
  check's wire-layer part stands in (no routed wire above Metal5). The
  bench's known weaknesses are listed in `signoff/pending`.
- Open: the SRAM read class holds 0.055 ns at 14 threads and fails at
  eight (post-09). Post-09's read cone rule closes the strip banks with
  0.74 ns or more, but the sig and rtx banks' long read nets are not fixed.
- Hand-off: `make handoff` on post-08 builds the GDS, LEF, Liberty and
  SPEF for slow, typ and fast, both netlists and the three SDCs, and reads
  each back. The pinout is in `doc/pinout.rst`, and the supply EM and IR
  reports of both workloads are in `runs/release-1.0/`.

## Targets

Figures are from signoff-12 on post-22 (release 1.0.3, flow of commit
65e4997) and the own checks on it, unless the run column says otherwise.
Release 1.0 and 1.0.1's figures are in `runs/release-1.0.1.rst`, 1.0.2's
beside them in `runs/release-1.0.2.rst`, and 1.0.3's beside 1.0.2's in
`runs/release-1.0.3.rst`.

| target | specification | measured | run |
|---|---|---|---|
| setup, func and bist | 10 ns at slow, extracted | +0.270 ns at slow (an SRAM read of `sig_2`), +3.576 at typ, +5.121 at fast; +0.259 ns at slow in the eight-thread build | signoff-12, post-21 |
| hold, func and bist | 0 ns at slow and fast | +0.339 (slow), +0.162 (typ), +0.013 (fast, `tx_d[5]`) | signoff-12 |
| setup and hold, shift | 40 ns at slow; 0 ns | setup +3.996 ns, hold +0.307 ns at slow; hold +0.049 ns at fast | signoff-12 |
| placed timing | within 5% of the period at slow | -0.465 ns on `clk_core` after the tree (placement parasitics); every other group and mode positive | cts-02, 2d70040 |
| slew, capacitance, fanout | Liberty and SDC limits | met at every corner, the SRAM pins included | signoff-12 |
| clock transition | 150 ps at clock pins | 134 ps at typ | signoff-12 |
| clock insertion / skew | at most 3.5 ns / 0.6 ns | 2.928 / 0.557 ns at slow, 2.000 / 0.447 at typ, 1.458 / 0.376 at fast, SRAM clock pins included | own clock check, signoff-12 |
| clock trunk | twice minimum width to the first branch | 8 nets, 225 segments at twice the width (11 pin-access stubs of at most 2 um at the minimum) | own clock check, signoff-12 |
| static IR drop | 2% per rail at 1.25 x | peak VDD 0.516%, VSS 0.488%; BIST VDD 0.514%, VSS 0.487% | own IR check, signoff-12 |
| supply EM | under 60% of DCCURRENTDENSITY at 1.25 x | worst 44.7% (VSS Metal5, both workloads); VDD 41.4% (Metal1, BIST) | own EM check, signoff-12 |
| DRC / LVS | clean | DRC 0 markers (main and density rules); LVS clean, 25 of 25 | signoff-12 |
| routing | Metal1 to Metal5, no overflow | 0 overflow at global route, 0 router violations, no routed net above Metal5 | post-22, floorplan check |
| utilization | 53% +/- 0.5, square core | 52.89% by signoff, 52.85% by the floorplan check; core 2,782.08 um, die 3,460 um | signoff-12 |
| strip coding time | at most 16,541 cycles a strip | 5,059 cycles (bench `workload`) | signoff-12 |
| testbench | all runs pass, RTL and netlists | 12 of 12 on RTL, 24 of 24 gate-level runs; `early_frame`, `short_lines`, `reset_drop` and `link_queue` pass under `make bench-extra` | signoff-12, CI on 65e4997 |
| BIST on the final netlist | every macro | all 12 macros pass, each with its own BIST_FAIL flag and access count; a stuck cell in `rtx_0` flags `rtx_0` alone | make bist-gates on post-22 |
| RTL against the final netlist | equal | proved: 14 outputs, 8,092 of 8,139 registers' next states, 3,300 macro inputs; no difference in 64 random runs of 20,000 cycles | signoff-12 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | signoff-12 |
| coverage | 90% of lines and branches | 99.2% of lines, 98.8% of branches | signoff-12 |
| size | about 32,000 instances (estimate) | 52,180 logic cells at `LANES` = 2 (52,484 at the first synthesis, 72,036 at 4) | signoff-12, size-01 |
| scan | eight balanced chains, vid_g to tx_d | 4 chains of 1,010 and 4 of 1,011, each starting on its `vid_g` input register, shifted bit for bit on the final netlist | own scan shift, signoff-12 |
| reset X | no control output unknown after reset | func, shift (after a 2,048-bit flush), capture and bist pass on the final netlist | own reset X, signoff-12 |
| power | peak workload | 87.3 mW; BIST 82.5 mW | signoff-12 |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built and read back: 12 of 12 read-backs pass, 9 of 9 spoiled copies caught | make handoff on post-22 |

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

## RTL freeze

The RTL was frozen at commit 4596f4d. Since then it has changed twice, each
for a reason named in its commit: the strip bank rule (263ade6, a design
review finding on early frame ends) and the test-mode gates on the control
outputs (0b77054, the reset X check in shift mode).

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
