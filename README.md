# MDET

MDET is the soft-output MIMO detector of an uplink baseband partition: four spatial layers of
16-QAM on four receive antennas, one enumerated layer over all 16 points, MMSE parallel
interference cancellation on the other three, and max-log LLRs, sixteen 6-bit values per
resource element pass. It is hardened flat on ASAP7 for 1.06 GHz (943 ps at SS, 0.63 V,
100 C), with seven SRAM macros in an L-shaped outline. The method follows "Low-Complexity MIMO
Detection Based on DRSD With ISMMSE-PIC" (IEEE Access, 2024), Sections III and IV.

![global placement of the reworked RTL](runs/global.png)

The block is **not signed off**, and the RTL is not frozen. The full design at `L = 2` runs
bit-exactly against the model and is globally placed on its L-shaped floorplan, but it missed
the clock after placement on the last netlist that finished placement repair. The figures come
from the RTL of `d994b69` and the flow of the commit that carries this README, in the runs named
in the last column, unless the row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| RE-pass rate at `L = 2` | one every 8 cycles | 8.00 cycles (`re_pass_cycles_x100` 800) | bench `workload` |
| Latency | at most 64 cycles | 61 cycles at `L = 2`; `L = 1` is not supported (77 by the budget) | bench `workload`, `runs/r07` |
| Bit-exact against the model | every LLR | 12 runs pass, 0 mismatches | function checks |
| Coverage | 90% lines and branches | 98.8% lines, 96.1% branches | function checks, `runs/r08` |
| Mutants | 85% of all, 70% of control | 27 of 30, 19 of 20; 3 survivors proved or argued equivalent | `runs/r08` |
| Cells | at most 150,000 by the size check (100,000 planned) | 142,930 without buffers and ties, 153,010 in all, at `L = 2` | size check, `runs/r07` |
| Outline | box 1.6:1, notch 40% by 45% | die 221.832 x 355.050 um, notch from (133.110, 195.210) | `runs/r09` |
| Utilization over the L | 53% | 52.99% at the floorplan | `runs/r09` |
| SLVT share | at most 28% of cells | 12.9% of 142,932 cells at global placement, before repair | `runs/r09` |
| core_clk WNS after placement | within 5% of 943 ps (-47 ps) | not measured on this RTL: its placement repair had not finished. -1,409 ps after `repair_design` on the previous netlist, which kept the synthesis buffer chains | `runs/r09` |
| Bit-slice registers | at least 90% by script | 2,702 of 2,795 (96.7%) at global placement | `runs/r09` |
| Scan chains | 8, within 5% | 8 of 1,995 to 1,996 flops, 1 lockup latch | `runs/r09` |
| Routed GDS, whole sign-off | SIGNOFF PASS | SIGNOFF OPEN on this RTL, 7 checks pass and the rest wait for a final database; no GDS yet (`runs/r05`, `runs/r09`) | whole sign-off run |

Open, in order of weight:
- Timing. After placement repair of the previous netlist core_clk missed by 1.4 ns, 740 ps of
  it in synthesis buffer chains, which the floorplan now removes (`runs/r09`). Placement repair
  without them is slow and had not finished on this RTL. The inversion alone now meets the clock
  by 49.7 ps at `L = 2`, short of the 80 ps kept for wires. Its worst path is the divider's
  result cycle forwarded into a complex operand (`runs/r10`).
- Area. 142,930 logic cells pass the size check but are nearly three times the estimate of
  50,000. The Gram unit and the inversion carry about 15 multipliers each at one RE pass every
  8 cycles.
- `L = 1` misses the latency limit (review findings 8 and 23). `L = 2` is the build.
- Review findings 10 (hard-layer LLR scale), 24 (LLR scale precision at low SNR) and 25 (a
  clamped pivot at near-full-scale noise) are open in `doc/design_review.rst`.
- Clock tree: the SRAM clock pins hang on the nearest register leaf and arrive 120 to 240 ps
  late, which costs hold buffers at their inputs (`runs/r05`).
- `signoff/pending` lists every sign-off check that fails or has not run, with its reason. No
  routed database of this RTL exists yet, so the layout and timing checks have not run on it.
- CI takes about 50 minutes, most of it synthesis, global placement and the early sign-off of 153,000 cells, against
  an aim of 20 minutes.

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
| `make cts`, `make global_route`, `make route`, `make final` | clock trees with hold repair, global and detail routing, fill and the GDS |
| `make signoff` | the whole flow, then `signoff run` and the project's own checks: scan shift simulation, four-state run, placement targets on the final database |
| `make check` | the floorplan and scan target check on the placed database |
| `make scan_shift`, `make four_state`, `make check_final` | the project's own checks alone |

Builds go to `build/`, which is meant to be a link to a cache folder outside the checkout.
`THREADS` (default 4) pins the thread count so runs repeat, and `LANES` (default 2) sets L.
`REPAIR_SETUP=0` skips setup repair, for trial passes far from the clock. Every stage's hash
includes the thread count, so a stage run at another count starts the flow again from synthesis.
