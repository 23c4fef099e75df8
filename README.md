# MDET

MDET is the soft-output MIMO detector of an uplink baseband partition: four spatial layers of
16-QAM on four receive antennas, one enumerated layer over all 16 points, MMSE parallel
interference cancellation on the other three, and max-log LLRs, sixteen 6-bit values per
resource element pass. It is hardened flat on ASAP7 for 1.06 GHz (943 ps at SS, 0.63 V,
100 C), with seven SRAM macros in an L-shaped outline. The method follows "Low-Complexity MIMO
Detection Based on DRSD With ISMMSE-PIC" (IEEE Access, 2024), Sections III and IV.

![placement of the frozen RTL](runs/place.png)

The block is **not signed off**. The RTL is frozen at `b5bcb9c` (see `runs/rtl_freeze.rst`):
later RTL changes need a reason from a report, a review or a failing test. The full design at
`L = 2` runs bit-exactly against the model and is placed on its L-shaped floorplan, but it misses
the clock by 691 ps after placement, and no routed GDS exists yet. The figures come from the RTL
of `b5bcb9c` (the same logic as `22b7d36`) and the flow of the commit that carries this README,
in the runs named in the last column, unless the row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| RE-pass rate at `L = 2` | one every 8 cycles | 8.00 cycles (`re_pass_cycles_x100` 800) | bench `workload` |
| Latency | at most 64 cycles | 61 cycles at `L = 2`; `L = 1` is not supported (77 by the budget) | bench `workload`, `runs/r07` |
| Bit-exact against the model | every LLR | 12 runs pass, 0 mismatches | function checks |
| Coverage | 90% lines and branches | 98.8% lines, 95.6% branches | function checks, `runs/r12` |
| Mutants | 85% of all, 70% of control | 27 of 30, 19 of 20; survivors 7, 16, 21 and 92 proved or argued unable to reach a port | `runs/r08`, `runs/r12` |
| Cells | at most 150,000 by the size check (100,000 planned) | 146,350 without buffers and ties, 157,326 in all, at `L = 2` | size check, `runs/r11` |
| Outline | box 1.6:1, notch 40% by 45% | die 223.398 x 357.480 um, notch from (134.028, 196.560) | `runs/r11` |
| Utilization over the L | 53% | 53.00% at the floorplan, 54.76% after placement | `runs/r11` |
| SLVT share | at most 28% of cells | 13.0% of 153,606 cells after placement | `runs/r11` |
| core_clk WNS after placement | within 5% of 943 ps (-47 ps) | -691 ps, TNS -2,165 ns | `runs/r11` |
| Bit-slice registers | at least 90% by script | 2,677 of 2,795 (95.8%) after placement | `runs/r11` |
| Scan chains | 8, within 5% | 8 of 2,027 to 2,028 flops, 1 lockup latch | `runs/r11` |
| Routed GDS, whole sign-off | SIGNOFF PASS | no GDS of this RTL; a trial detail route, stopped unfinished, is recorded | `runs/r13` |

Open, in order of weight:
- Timing. Every unit misses by 300 to 600 ps after placement, on paths where a register or a
  small gate drives a high-fanout tree (`runs/r11`). The placement stage kept those trees out of
  `repair_design`. It no longer does, which halved the slack before timing repair (-963 ps),
  but the trial repairs then stopped near -640 ps at the LLR generator's normalizer, which
  met the clock alone (`runs/r11`). After the clock tree the datapath clock
  gate sees the clock 576 ps before the registers that compute its enable, and the synchronized
  core reset drives about 190 loads across the die; both call for RTL changes (one gate for each
  unit, a reset copy for each unit) that are not made yet (`runs/r13`). The inversion alone meets
  the clock by 49.7 ps (`runs/r10`).
- No routed database, GDS or whole sign-off run of this RTL. The trial routing of `runs/r13`
  had no global-route overflow. Its detail route went from 36,019 violations after the first
  pass to 4,931 after the second and was stopped in the third.
- The ECO stage has not run, since no detail route has finished. The views stage wrote the
  netlist, abstract, flat SDC and both timing models from a placed database in a trial, and
  has not written a SPEF, which needs routed wires.
- Hold: 4,134 endpoints missed by up to 141 ps after the clock tree, and repair took 4,825
  buffers; the first endpoints it named were scan inputs (`runs/r13`).
- Area. 146,350 logic cells pass the size check with 2.4% to spare but are nearly three times the
  estimate of 50,000.
- `L = 1` misses the latency limit (review findings 8 and 23). `L = 2` is the build.
- Review findings 10 (hard-layer LLR scale), 24 (LLR scale precision at low SNR) and 25 (a
  clamped pivot at near-full-scale noise) are open in `doc/design_review.rst`.
- `signoff/pending` lists every sign-off check that fails or has not run, with its reason.
- CI takes about 35 minutes, most of it synthesis, global placement and the early sign-off of
  157,000 cells, against an aim of 20 minutes.

## Documents

| Document | Content |
|---|---|
| `doc/spec.rst` | the specification: units, slot schedule, memories, arithmetic, latency, clocks, test, floorplan |
| `doc/interface.rst` | ports, tags, handshakes, registers and reset behaviour, enough to verify from |
| `doc/design_review.rst` | the plan's review findings and the tests that cover them |
| `runs/` | the run table and a record of each run that decided something |

## Layout of the repository

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `mdet` with parameter `LANES` |
| `tb/` | the self-checking top-level testbench (`mdet_tb`) and simulation models for the project's own runs |
| `model/` | the bit-exact reference model and the vector generator |
| `tests/cases/` | generated bench vectors (regenerate with `make vectors`) |
| `tests/unit/` | unit-level tests of the datapath units |
| `tests/scan/`, `tests/four_state/` | the scan shift simulation and the four-state run |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | ORFS synthesis settings and the project's own OpenROAD stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration with the specification's locked limits |

## Tools

The flow needs the tools installed on the ASAP7 machine image: `signoff` (the project's sign-off
command), OpenROAD and OpenSTA, Yosys with `read_slang`, OpenROAD-flow-scripts in `$FLOW_HOME`
with its ASAP7 platform, Verilator, Icarus Verilog, KLayout, GNU make and Python 3.

## Running

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks by signoff, the flow through global placement, `signoff --early` and the floorplan check |
| `make unit` | the unit-level tests |
| `make vectors` | regenerates `tests/cases` from the model |
| `make synth`, `make floorplan`, `make global`, `make place` | the flow stages to detail placement; a stage reruns only when the content of its inputs changes |
| `make cts`, `make global_route`, `make route`, `make eco`, `make final` | clock trees with hold repair, global and detail routing, the ECO on extracted parasitics, fill and the GDS |
| `make views` | the hand-off views: netlist, abstract LEF, SPEF, flat SDC and a Liberty model for each corner |
| `make signoff` | the whole flow, then `signoff run` and the project's own checks: scan shift simulation, four-state run, placement targets on the final database |
| `make check` | the floorplan and scan target check on the placed database |
| `make scan_shift`, `make four_state`, `make check_final` | the project's own checks alone |

Builds go to `build/`, which is meant to be a link to a cache folder outside the checkout.
`THREADS` (default 4) pins the thread count so runs repeat, and `LANES` (default 2) sets L.
`REPAIR_SETUP=0` skips setup repair, for trial passes far from the clock. Every stage's hash
includes the thread count, so a stage run at another count starts the flow again from synthesis.
The paths of the checkout and of the build folder are not part of the hash, so a build folder
can be copied and carried on.
