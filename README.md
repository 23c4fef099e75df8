# MDET

MDET is the soft-output MIMO detector of an uplink baseband partition: four spatial layers of
16-QAM on four receive antennas, one enumerated layer over all 16 points, MMSE parallel
interference cancellation on the other three, and max-log LLRs, sixteen 6-bit values per
resource element pass. It is hardened flat on ASAP7 for 1.06 GHz (943 ps at SS, 0.63 V,
100 C), with seven SRAM macros in an L-shaped outline. The method follows "Low-Complexity MIMO
Detection Based on DRSD With ISMMSE-PIC" (IEEE Access, 2024), Sections III and IV.

![routed layout of the frozen RTL](runs/route.png)

The block is **not signed off**. The RTL was frozen at `b5bcb9c` (see `runs/rtl_freeze.rst`), and
the changes made since, each with the report that called for it, are listed there. The frozen
RTL has been carried to a routed GDS (`runs/r15`) without setup repair, to learn the routing and
sign-off of the full design; it misses the clock by about 1 ns. The reworked RTL of `d99aaca`
misses the clock by 304 ps after placement (`runs/r16`). Figures come from the runs named in the
last column, on the RTL named in the row.

| Target | Specification | Measured | Run |
|---|---|---|---|
| RE-pass rate at `L = 2` | one every 8 cycles | 8.00 cycles (`re_pass_cycles_x100` 800) | bench `workload`, on `d99aaca` |
| Latency | at most 64 cycles | 61 cycles at `L = 2`; `L = 1` is not supported (77 by the budget) | bench `workload`, `runs/r07` |
| Bit-exact against the model | every LLR | 12 runs pass, 0 mismatches, frozen and reworked RTL | function checks |
| Coverage | 90% lines and branches | 98.8% lines, 95.7% branches on the reworked RTL | CI run of `8d9bc05` |
| Mutants | 85% of all, 70% of control | 27 of 30 (90%), 19 of 20 (95%); survivors 7, 17, 21 and 91 are those answered in `runs/r08` and `runs/r12`; a new survivor in the LLR FIFO's read path is now caught by the `gaps` run | CI run of `8d9bc05` |
| Cells | at most 150,000 by the size check (100,000 planned) | 154,812 in all at `L = 2` on the reworked RTL; the size check passes on the frozen RTL | `runs/r16`, `runs/r15` |
| Outline | box 1.6:1, notch 40% by 45% | die 223.398 x 357.480 um, notch from (134.028, 196.560) | `runs/r11` |
| Utilization over the L | 53% | 53.00% at the floorplan, 54.93% after placement | `runs/r16` |
| SLVT share | at most 28% of cells | 10.8% of 153,538 cells after placement | `runs/r16` |
| core_clk WNS after placement | within 5% of 943 ps (-47 ps) | -304 ps, TNS -924 ns (reworked RTL); -620 ps on the frozen RTL | `runs/r16`, `runs/r14` |
| Bit-slice registers | at least 90% by script | 2,676 of 2,795 (95.7%), all on their sites | `runs/r16` |
| Scan chains | 8, within 5% | 8 of 2,060 to 2,061 flops, 2 lockup latches (reworked RTL); the shift simulation passes on the routed netlist of the frozen RTL | `runs/r16`, `runs/r15` |
| Detail route | no violations | 0 violations, 0 antenna violations, 1,276,027 um of wire (frozen RTL) | `runs/r15` |
| Routed GDS, whole sign-off | SIGNOFF PASS | GDS of the frozen RTL; its whole sign-off run had not finished at landing (DRC, routing, shift timing and the record unreported) and is not a pass: setup -1,007 ps and hold -24.2 ps (FF) in func mode, LVS trace 7 missing M2 shapes, RTL match and structure open; equivalence, gate-level bench, crossings (after a name fix), grid, placement and antenna pass | `runs/r15` |
| Scan shift on the final netlist | every chain | 16,223 of 16,223 scan flops shifted through (frozen RTL) | `runs/r15` |

Open, in order of weight:
- Timing. After placement the reworked RTL misses by 304 ps, TNS -924 ns, and by 261 ps at
  global route (`runs/r16`). The worst paths are now spread over the units: logic depth in the
  inversion's complex engine and the Booth products of the LLR generator and the prior mapper,
  and the port paths, which have a third to a half of their period outside the block. An
  inversion change (branch `inv-timing2`, `d0e7063`) that shortens the divider path at unit level
  is not merged, since it lowered the unit's worst slack, and waits for a placed run.
- The routed GDS is of the frozen RTL, built without setup repair, and misses the clock by about
  1 ns; the reworked RTL has not been routed. The whole sign-off run of that GDS had not finished
  at landing: what it reported is in `runs/r15`, and `signoff/pending` lists every item that fails
  or was not reported, with its figure.
- The ECO stage's reroute reached 3.6 million violations in its first pass and was stopped
  (`runs/r15`); the routed database went to the final stage with `ECO_REPAIR=0`, so hold rests
  on the clock tree stage's repair.
- Seven short M2 wires or vias of the routed database are missing from the GDS (the LVS check's
  trace of the GDS against the database).
- Area. 154,812 cells at `L = 2`, nearly three times the estimate of 50,000; the size check
  passes on the frozen RTL and has not been run on the reworked one.
- `L = 1` misses the latency limit (review findings 8 and 23). `L = 2` is the build.
- Review findings 10 (hard-layer LLR scale), 24 (LLR scale precision at low SNR) and 25 (a
  clamped pivot at near-full-scale noise) are open in `doc/design_review.rst`.
- CI took 46 minutes on the last run at four threads on a loaded machine, most of it synthesis,
  global placement and the early sign-off, against an aim of 20 minutes.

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
`REPAIR_SETUP=0` skips setup repair, for trial passes far from the clock, and `ECO_REPAIR=0`
passes the routed database through the ECO stage unchanged. Every stage's hash
includes the thread count, so a stage run at another count starts the flow again from synthesis.
The paths of the checkout and of the build folder are not part of the hash, so a build folder
can be copied and carried on.
