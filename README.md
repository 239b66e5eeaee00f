# Zionsville-KVM

Zionsville-KVM is the whole die of a KVM-over-IP extender in IHP SG13G2. It
takes one 1024x768, 60 Hz console on a 65 MHz pixel clock, codes every
changed 16x8 tile lossless (median predictor and adaptive Rice codes) or as
an exact palette, and sends it as UDP packets through an external MAC, with a
bit bucket that holds the link rate, a 16 KB retransmit ring answering NACKs,
interleaved USB and audio packets from a 4-bit auxiliary port, and
configuration over the link. The core runs at 100 MHz with 12 SRAMs, inside
an 80-pad ring.

![Routed chip with seal ring and fill, run post-06 (signoff-08)](runs/routed.png)

The die is one flat level, `zionsville`, so there is no hierarchy whose
timing would have to be joined: signoff times the whole die flat.

The design is not signed off. Its latest full pass, post-06, was built by
`make signoff` from a clean clone with an empty build folder on the outline
fixed at RTL freeze (core 2,782.08 um, die 3,460 um, 52.72% used). Its
sign-off run, signoff-08, passes DRC (0 markers), LVS, clocks, hold in every
mode at every corner, antennas, power, IR, equivalence, the bench on RTL and
netlists, coverage and mutants, and the own checks pass for EM and IR on
both workloads, reset X, scan shift and the floorplan. Still open: setup by
0.138 ns at slow at three scan-input endpoints (a func-mode path through the
scan-input delay cells), transition at one SRAM input and capacitance at one
SRAM output at slow, the own clock skew at slow (0.752 ns against 0.6), and
the `tool:` row on the routing check's top layer. Every miss stands with its
figure in `signoff/pending`, and the run records take them class by class
(`runs/signoff-07.rst`, `runs/signoff-08.rst`).

## Targets

Figures are from signoff-08 on post-06 (commit 30d855f) unless the run
column says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| setup, func and bist | 10 ns at slow, extracted | -0.138 ns at slow at 3 scan-input endpoints; typ +1.194, fast +1.967 | signoff-08 |
| hold, func and bist | 0 ns at slow and fast | met: +0.159 (slow), +0.099 (typ), +0.019 (fast, transmit outputs) | signoff-08 |
| setup and hold, shift | 40 ns at slow; 0 ns | setup +4.686 ns, hold +0.159 ns at slow; met at typ and fast | signoff-08 |
| placed timing | within 5% of the period at slow | -0.465 ns on `clk_core` after the tree (placement parasitics); every other group and mode positive | cts-02, 2d70040 |
| slew, capacitance, fanout | Liberty and SDC limits | transition 0.616 ns against 0.595 at one SRAM input and capacitance 65.44 fF against 64 at one SRAM output, at slow; no fanout miss | signoff-08 |
| clock transition | 150 ps at clock pins | met at every corner | signoff-08 |
| clock insertion / skew | at most 3.5 ns / 0.6 ns | 3.075 / 0.752 ns at slow (skew over), 2.074 / 0.553 at typ, 1.496 / 0.432 at fast, SRAM clock pins included | own clock check, signoff-08 |
| clock trunk | twice minimum width to the first branch | 8 nets, 227 segments at twice the width (11 pin-access stubs of at most 2 um at the minimum) | own clock check, signoff-08 |
| static IR drop | 2% per rail at 1.25 x | peak VDD 0.506%, VSS 0.499%; BIST VDD 0.505%, VSS 0.497% | own IR check, signoff-08 |
| supply EM | under 60% of DCCURRENTDENSITY at 1.25 x | worst 44.5% (VSS Metal5) on both workloads; VDD at most 40.9% (Metal1) | own EM check, signoff-08 |
| DRC / LVS | clean | DRC 0 markers (main and density rules); LVS clean, 25 of 25 | signoff-08 |
| routing | Metal1 to Metal5, no overflow | 0 overflow at global route, 0 router violations, no routed net above Metal5 | post-06, floorplan check |
| utilization | 53% +/- 0.5, square core | 52.72% by signoff, 52.68% by the floorplan check; core 2,782.08 um, die 3,460 um | signoff-08 |
| strip coding time | at most 16,541 cycles a strip | 5,059 cycles (bench `workload`) | signoff-08 |
| testbench | all runs pass, RTL and netlists | 12 of 12 on RTL, 24 of 24 gate-level runs; `early_frame` and `short_lines` pass under `make bench` | signoff-08 |
| BIST on the final netlist | every macro | all 12 macros pass, each with its own BIST_FAIL flag and access count; a stuck cell in `rtx_0` flags `rtx_0` alone | make bist-gates on post-05 |
| RTL against the final netlist | equal | proved: 14 outputs, 8,106 registers, 3,300 macro inputs | signoff-08 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | signoff-08 |
| coverage | 90% of lines and branches | 99.2% of lines, 98.8% of branches | signoff-08 |
| size | about 32,000 instances (estimate) | 52,180 logic cells at `LANES` = 2 (52,484 at the first synthesis, 72,036 at 4) | signoff-08, size-01 |
| scan | eight balanced chains, vid_g to tx_d | 4 chains of 1,010 and 4 of 1,011, shifted bit for bit on the final netlist | own scan shift, signoff-08 |
| reset X | no control output unknown after reset | func, shift (after a 2,048-bit flush) and bist pass on the final netlist | own reset X, signoff-08 |
| power | peak workload | 87.2 mW (clock 37.7, pads 15.0); BIST 82.4 mW | signoff-08 |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built and read back: 12 of 12 read-backs pass, 9 of 9 spoiled copies caught | make handoff on post-05 |

## Checks

Sign-off is the installed `signoff` command, which the project needs and
does not contain; only its SIGNOFF PASS counts as signed off. The project's
own scripts cover what it does not measure, each with a case that shows it
failing on a bad input (`make own-checks-selftest`, `make flow-check-faults`,
`make handoff-check-faults`):

| check | what it judges | command |
|---|---|---|
| scan shift | every chain shifts bit for bit from `vid_g` to `tx_d` on the final netlist | `make scan-shift NETLIST=...` |
| reset X | no control output unknown after reset in func, shift and bist; `tx_d` in shift after a full flush | `make reset-x NETLIST=...` |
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

`make signoff` rebuilds every stage from the checkout to the GDS, runs the
full sign-off with the BIST workload's power and IR beside it, and then the
project's own checks. In post-06 the stages took about 51 minutes from
synthesis to the GDS with 14 threads, and the sign-off run about 36 minutes
with `-j 8` on 14 cores. `make handoff` writes the
hand-off views (GDS, LEF, Liberty and SPEF for slow, typ and fast, netlists
with and without supplies, SDC for func, shift and bist) from the final
database into one folder and reads each back; `make pinout` writes
`doc/pinout.rst`.
