# Zionsville-KVM

Zionsville-KVM is the whole die of a KVM-over-IP extender in IHP SG13G2. It
takes one 1024x768, 60 Hz console on a 65 MHz pixel clock, codes every
changed 16x8 tile lossless (median predictor and adaptive Rice codes) or as
an exact palette, and sends it as UDP packets through an external MAC, with a
bit bucket that holds the link rate, a 16 KB retransmit ring answering NACKs,
interleaved USB and audio packets from a 4-bit auxiliary port, and
configuration over the link. The core runs at 100 MHz with 12 SRAMs, inside
an 80-pad ring.

![Routed chip with seal ring and fill, run post-05 (signoff-07)](runs/routed.png)

The die is one flat level, `zionsville`, so there is no hierarchy whose
timing would have to be joined: signoff times the whole die flat.

The design is not signed off. Its latest full pass, post-05, was built by
`make signoff` from a clean clone with an empty build folder on the outline
fixed at RTL freeze (core 2,782.08 um, die 3,460 um). Its sign-off run,
signoff-07, ended SIGNOFF FAIL: LVS, antennas, IR, power, equivalence, the
bench on RTL and netlists, coverage and mutants pass, and setup is met in
shift and at typ and fast, but DRC found 81 TopMetal2 spacing markers where
the power grid stage drew the pads' straps across the core, setup misses by
0.041 ns at slow at two scan-input endpoints, transmit output hold by 0.060
ns at fast, clock transition at typ at 11 pins and capacitance at one SRAM
output, and the own clock check finds 0.737 ns of skew at slow. The fixes
for each are committed (ad86851 to 30d855f) and a further full pass is
needed to judge them. Every miss stands with its figure in
`signoff/pending`, and `runs/signoff-07.rst` takes them class by class.

## Targets

Figures are from signoff-07 on post-05 (commit e6e6f12) unless the run
column says otherwise. The IR and EM figures of post-05 rest on a grid whose
ring joins broke DRC; the corrected grid has not been measured yet.

| target | specification | measured | run |
|---|---|---|---|
| setup, func and bist | 10 ns at slow, extracted | -0.041 ns at slow at 2 scan-input endpoints; typ +1.246, fast +1.998 | signoff-07 |
| hold, func and bist | 0 ns at slow and fast | registers +0.139 (slow), +0.029 (fast); transmit outputs -0.060 ns at fast at 7 of 12 | signoff-07 |
| setup and hold, shift | 40 ns at slow; 0 ns | setup +4.615 ns, hold +0.139 ns at slow; met at typ and fast | signoff-07 |
| placed timing | within 5% of the period at slow | -0.465 ns on `clk_core` after the tree (placement parasitics); every other group and mode positive | cts-02, 2d70040 |
| slew, capacitance, fanout | Liberty and SDC limits | no transition or fanout miss at any corner; capacitance 65.61 fF against 64 fF at one SRAM output at slow | signoff-07 |
| clock transition | 150 ps at clock pins | 306.21 ps at typ at 11 pins; slow and fast met | signoff-07 |
| clock insertion / skew | at most 3.5 ns / 0.6 ns | 3.016 / 0.737 ns at slow (skew over), 2.058 / 0.545 at typ, 1.509 / 0.439 at fast, SRAM clock pins included | own clock check, signoff-07 |
| clock trunk | twice minimum width to the first branch | 8 nets, 235 segments at twice the width (11 pin-access stubs of at most 2 um at the minimum) | own clock check, signoff-07 |
| static IR drop | 2% per rail at 1.25 x | peak VDD 0.366%, VSS 0.328%; BIST VDD 0.366%, VSS 0.328% (on post-05's grid, see above) | own IR check, signoff-07 |
| supply EM | under 60% of DCCURRENTDENSITY at 1.25 x | peak VDD 42.5%, VSS 34.7%; BIST VDD 42.9%, VSS 35.2% (on post-05's grid, see above) | own EM check, signoff-07 |
| DRC / LVS | clean | DRC 81 markers (TM2.b 80, TM2.bR 1), from the ring joins; LVS clean, 25 of 25 | signoff-07 |
| routing | Metal1 to Metal5, no overflow | 0 overflow at global route, 0 router violations, no routed net above Metal5 | post-05, floorplan check |
| utilization | 53% +/- 0.5, square core | 52.71% by signoff, 52.67% by the floorplan check; core 2,782.08 um, die 3,460 um | signoff-07 |
| strip coding time | at most 16,541 cycles a strip | 5,059 cycles (bench `workload`) | signoff-07 |
| testbench | all runs pass, RTL and netlists | 12 of 12 on RTL, 24 of 24 gate-level runs; `early_frame` and `short_lines` pass under `make bench` | signoff-07 |
| BIST on the final netlist | every macro | all 12 macros pass, each with its own BIST_FAIL flag and access count; a stuck cell in `rtx_0` flags `rtx_0` alone | make bist-gates on post-05 |
| RTL against the final netlist | equal | proved: 14 outputs, 8,106 registers, 3,300 macro inputs | signoff-07 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | signoff-07 |
| coverage | 90% of lines and branches | 99.2% of lines, 98.8% of branches | signoff-07 |
| size | about 32,000 instances (estimate) | 52,180 logic cells at `LANES` = 2 (52,484 at the first synthesis, 72,036 at 4) | signoff-07, size-01 |
| scan | eight balanced chains, vid_g to tx_d | 4 chains of 1,010 and 4 of 1,011, shifted bit for bit on the final netlist | own scan shift, post-05 |
| reset X | no control output unknown after reset | func, shift (after a 2,048-bit flush) and bist pass on the final netlist | own reset X, post-05 |
| power | peak workload | 87.1 mW (clock 37.5, pads 15.0); BIST 82.3 mW | signoff-07 |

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
project's own checks. In post-05 the stages took about 67 minutes from
synthesis to the GDS (14 threads from the tree stage on) and the sign-off
run about 38 minutes with `-j 8` on 14 cores. `make handoff` writes the
hand-off views (GDS, LEF, Liberty and SPEF for slow, typ and fast, netlists
with and without supplies, SDC for func, shift and bist) from the final
database into one folder and reads each back; `make pinout` writes
`doc/pinout.rst`.
