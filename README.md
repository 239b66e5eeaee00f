# Zionsville-KVM

Zionsville-KVM is the whole die of a KVM-over-IP extender in IHP SG13G2. It
takes one 1024x768, 60 Hz console on a 65 MHz pixel clock, codes every
changed 16x8 tile lossless (median predictor and adaptive Rice codes) or as
an exact palette, and sends it as UDP packets through an external MAC, with a
bit bucket that holds the link rate, a 16 KB retransmit ring answering NACKs,
interleaved USB and audio packets from a 4-bit auxiliary port, and
configuration over the link. The core runs at 100 MHz with 12 SRAMs, inside
an 80-pad ring.

![Routed chip with seal ring and fill, run post-02 (signoff-04)](runs/routed.png)

The design is not signed off. `make signoff` runs from the RTL through the
routed database, a post-route repair stage and a GDS with seal ring and
fill, then the full `signoff` run and the project's own checks. The latest
full run, signoff-04 on post-02, ended SIGNOFF OPEN: DRC (0 markers, with the
kit's main and density rules) and LVS pass, as do the function, power, IR,
clock and constraint checks. Setup misses by 0.53 ns at slow in func and
bist, 17 SRAM data inputs and one driver break their electrical limits, the
RTL comparison cannot pair 1,074 registers, and the routing rule counts the
pads' TopMetal2 ports. Of the own checks, EM (60.5% at one VSS segment),
the reset X check in shift mode and utilisation (53.85%) fail. Every miss
stands with its figure in `signoff/pending`.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| setup, func and bist | 10 ns at slow, extracted | -0.534 ns WNS, 32 endpoints, TNS -7.49 ns (tile coder into the predictor); typ +1.37, fast +2.06 | signoff-04, 0035333 |
| hold, all modes | 0 ns at slow and fast | met in every mode at every corner; worst +0.024 ns (shift, slow) | signoff-04, 0035333 |
| setup, shift | 40 ns at slow | +1.41 ns | signoff-04, 0035333 |
| placed timing | within 5% of the period at slow | -0.465 ns on `clk_core` after the tree (placement parasitics); every other group and mode positive | cts-02, 2d70040 |
| slew, capacitance, fanout | Liberty and SDC limits | slew at 17 SRAM data pins at slow (worst 0.641 ns against 0.595 ns), 2 at typ, 1 at fast; capacitance at 1 pin (338 fF against 300 fF); fanout met | signoff-04, 0035333 |
| clock insertion / skew | at most 3.5 ns / 0.6 ns | 2.94 ns / 0.54 ns at slow, 1.95 / 0.36 at typ, 1.38 / 0.26 at fast, SRAM clock pins included | own clock check, signoff-04 |
| clock trunk | twice minimum width to the first branch | 8 nets, 254 segments at twice the width | own clock check, signoff-04 |
| static IR drop | 1.6% per rail at 1 x (2% at 1.25 x) | VDD 0.50%, VSS 0.46% at 1 x (0.63% and 0.57% at 1.25 x), peak workload | signoff-04 |
| supply EM | under 60% of DCCURRENTDENSITY at 1.25 x | VDD 56.7% worst (Metal1); VSS 60.5% at one Metal5 via stack at the north-east corner | own EM check, signoff-04 |
| DRC / LVS | clean | DRC 0 markers (main and density rules; the kit's extra rules left out, as at a release); LVS clean, 25 of 25 | signoff-04 |
| routing | Metal1 to Metal5, no overflow | 0 overflow at global route, 0 router violations, 69,584 routed nets, none above Metal5 | route-02, post-02 (floorplan check, signoff-04) |
| utilization | 53%, square core | 53.89% by signoff, 53.85% by the floorplan check (51.7% placed); core 2,751.84 um, die 3,430 um | signoff-04 |
| strip coding time | at most 16,541 cycles a strip | 5,059 cycles (bench `workload`) | signoff-04 |
| testbench | all runs pass, RTL and netlists | 12 of 12 runs on RTL; gate-level runs 24 of 24 | signoff-04 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | signoff-04 |
| coverage | 90% of lines and branches | 99.2% of lines, 98.7% of branches | signoff-04 |
| size | about 32,000 instances | 52,484 at `LANES` = 2, 72,036 at 4; `LANES` = 2 | size-01, 2020be1 |
| scan | eight balanced chains, vid_g to tx_d | 8 chains of 998, shifted bit for bit on the final netlist | own scan shift, signoff-04 |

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
full sign-off and then the project's own checks. On eight cores the stages
take about 3.8 hours from synthesis to the GDS, most of it in the three
detailed routes (drt, eco and post_route, about an hour each), and the
sign-off run about 1.5 hours more. `make handoff` writes the hand-off
views (LEF, Liberty, netlists, SPEF, SDC) from the final database.
