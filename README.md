# Zionsville-KVM

Zionsville-KVM is the whole die of a KVM-over-IP extender in IHP SG13G2. It
takes one 1024x768, 60 Hz console on a 65 MHz pixel clock, codes every
changed 16x8 tile lossless (median predictor and adaptive Rice codes) or as
an exact palette, and sends it as UDP packets through an external MAC, with a
bit bucket that holds the link rate, a 16 KB retransmit ring answering NACKs,
interleaved USB and audio packets from a 4-bit auxiliary port, and
configuration over the link. The core runs at 100 MHz with 12 SRAMs, inside
an 80-pad ring.

![Routed chip with seal ring and fill, run post-04 (signoff-06)](runs/routed.png)

The design is not signed off. `make signoff` runs from the RTL through the
routed database, an ECO stage and a post-route repair stage, and a GDS with
seal ring and fill, then the full `signoff` run and the project's own
checks. The second pass (post-03, built from an empty build folder, and
post-04, its post-route stage run again) keeps equal registers apart in
synthesis and sizes the core for 1.55 times the synthesized cells. Its
latest full run, signoff-06 on post-04, ended SIGNOFF FAIL on two rows of the
pending list rather than on new misses: rtl now passes, so its old row had
to go, and the clock transition miss at typ (also in signoff-05) had no row
yet; both are settled in `signoff/pending`. In that run setup is met at
every corner in every mode (+0.074 ns at slow), DRC (0 markers) and LVS (25 of 25) pass, and
the RTL comparison passes. Open: one shift-mode hold endpoint at slow
(-0.054 ns), transition at 32 pins at slow and capacitance at 3, sixteen
clock buffers at a fanout of 16 against 8, clock transition at 4 clock pins
at typ, and the routing rule that counts the pads' TopMetal2 ports. Of the
own checks, EM (84.9% at one VDD Metal1 segment) and the reset X check in
shift mode fail. Every miss stands with its figure in
`signoff/pending`.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| setup, func and bist | 10 ns at slow, extracted | met: +0.074 ns WNS at slow; typ +1.33, fast +2.06 | signoff-06, be9c60e |
| hold, all modes | 0 ns at slow and fast | met in func and bist at every corner (worst +0.042 ns, fast) and in shift at typ and fast; shift at slow -0.054 ns at one endpoint (vid_g[7] into the first scan cell of its chain) | signoff-06, be9c60e |
| setup, shift | 40 ns at slow | +3.26 ns | signoff-06, be9c60e |
| placed timing | within 5% of the period at slow | -0.465 ns on `clk_core` after the tree (placement parasitics); every other group and mode positive | cts-02, 2d70040 |
| slew, capacitance, fanout | Liberty and SDC limits | slew at 32 pins at slow (worst fanout28927/A 3.141 ns against 2.507 ns), 3 at typ and 2 at fast (SRAM data pins); capacitance at 3 pins (356 fF against 300 fF); fanout 16 at the 16 fourth-level clock buffers (8 allowed) | signoff-06, be9c60e |
| clock transition | 150 ps at clock pins | 339.67 ps at typ at 4 clock pins (tile coder); slow and fast met | signoff-06, be9c60e |
| clock insertion / skew | at most 3.5 ns / 0.6 ns | 2.93 ns / 0.43 ns at slow, 1.94 / 0.28 at typ, 1.40 / 0.22 at fast, SRAM clock pins included | own clock check, signoff-06 |
| clock trunk | twice minimum width to the first branch | 8 nets, 245 segments at twice the width (9 pin-access stubs of at most 2 um at the minimum) | own clock check, signoff-06 |
| static IR drop | 1.6% per rail at 1 x (2% at 1.25 x) | VDD 0.70%, VSS 0.62% at 1 x (0.87% and 0.78% at 1.25 x), peak workload | signoff-06 |
| supply EM | under 60% of DCCURRENTDENSITY at 1.25 x | VDD 84.9% at one 0.16 um Metal1 segment near the west core edge (5 segments at 60% or more); VSS at most 59.3% | own EM check, signoff-06 |
| DRC / LVS | clean | DRC 0 markers (main and density rules; the kit's extra rules left out, as at a release); LVS clean, 25 of 25 | signoff-06, be9c60e |
| routing | Metal1 to Metal5, no overflow | 0 overflow at global route, 0 router violations, no routed net above Metal5 | post-03 and post-04 (floorplan check, signoff-06) |
| utilization | 53%, square core | 51.83% by signoff, 51.79% by the floorplan check (49.61% placed); core 2,812.32 um, die 3,490 um | signoff-06 |
| strip coding time | at most 16,541 cycles a strip | 5,059 cycles (bench `workload`) | signoff-06 |
| testbench | all runs pass, RTL and netlists | 12 of 12 runs on RTL; gate-level runs 24 of 24 | signoff-06 |
| RTL against the final netlist | equal | proved, 46 of 27,472 compare points by 20,000 random cycles | signoff-06 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | signoff-06 |
| coverage | 90% of lines and branches | 99.2% of lines, 98.7% of branches | signoff-06 |
| size | about 32,000 instances | 52,484 at `LANES` = 2, 72,036 at 4; `LANES` = 2 | size-01, 2020be1 |
| scan | eight balanced chains, vid_g to tx_d | 8 chains of 1,005, shifted bit for bit on the final netlist | own scan shift, signoff-06 |

Open items stand in `signoff/pending`. The project's own checks are in
`scripts/own/`, `scripts/check_floorplan.tcl`, `tests/reset_x/` and
`tests/scan_shift/`, each with `make own-checks-selftest` or
`make flow-check-faults` showing that it fails on a bad input. Where
signoff's routing check counts the pads' TopMetal2 pins as signal nets above
Metal5, the floorplan check's wire-layer part stands in (see
`signoff/pending`).

## RTL freeze

The RTL is frozen at commit 4596f4d. From here an RTL change needs a reason
from a report, a review or a failing test, named in its commit.

## Layout

| path | contents |
|---|---|
| `rtl/` | Verilog, one module per file; `zionsville` is the top with its pads |
| `tb/` | self-checking top-level testbench and its receiver model |
| `model/` | reference model in Python with its round-trip tests |
| `formal/` | Murphi models of the retransmit and replay rules |
| `flow/` | synthesis, constraints by mode, floorplan, power grid, scan, placement, clock tree, routing and ECO scripts |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table, run records, report excerpts and layout pictures |
| `scripts/` | GDS finishing, layout pictures and the project's own checks |
| `tests/` | unit benches, test inputs, and the reset and scan simulations |

## Tools

The flow uses the installed OpenROAD, Yosys (with `read_slang`), OpenSTA,
Verilator, Icarus Verilog, KLayout and the IHP SG13G2 PDK under `$PDK_ROOT`.
Sign-off is the installed `signoff` command, which the project needs and does
not contain; only its SIGNOFF PASS counts as signed off. `make model` needs
`rumur` (Debian package) and runs outside CI.

## Test command

```
make -j3 ci
```

It runs `signoff run signoff/zionsville.toml --only lock,design,bench,coverage,mutants`, the
model's tests, and the flow through global placement with its early
sign-off run and the floorplan checks. `.ci/run` installs what is missing and
calls it. `build/` may be a link to a scratch folder, for example
`ln -s /var/cache/zionsville build`.

`make signoff` rebuilds every stage from the checkout to the GDS, runs the
full sign-off and then the project's own checks. In the second pass the
stages took about 1.7 hours from synthesis to the GDS (seven threads up to
global route, 12 to 14 for the three detailed routes of drt, eco and
post_route at 23 to 28 minutes each; records post-03 and post-04), and the
sign-off run 64 minutes with `-j 8` on 14 cores (signoff-06). On eight
threads the first pass took about 3.8 hours and 77 minutes. `make handoff` writes the hand-off
views (LEF, Liberty, netlists, SPEF, SDC) from the final database.
