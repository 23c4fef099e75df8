# MDET

MDET is the soft-output MIMO detector of an uplink baseband partition: four spatial layers of
16-QAM on four receive antennas, one enumerated layer over all 16 points, MMSE parallel
interference cancellation on the other three, and max-log LLRs, sixteen 6-bit values per
resource element pass. It is hardened flat on ASAP7 for 1.06 GHz (943 ps at SS, 0.63 V,
100 C), with seven SRAM macros in an L-shaped outline. The method follows "Low-Complexity MIMO
Detection Based on DRSD With ISMMSE-PIC" (IEEE Access, 2024), Sections III and IV.

![placed layout](runs/place.png)

The block is **not signed off**. This is the trial netlist: the full design at `L = 2`, globally placed
on its L-shaped floorplan. It is four times larger than the estimate and misses the clock by
far after placement, so the RTL is not frozen yet. Figures come from commit `4f93468` (RTL)
with the flow of `1830d7d`, in the runs named in the last column.

| Target | Specification | Measured | Run |
|---|---|---|---|
| RE-pass rate at `L = 2` | one every 8 cycles | 8.00 cycles (`re_pass_cycles_x100` 800) | bench `workload`, `runs/r04` |
| Latency | at most 64 cycles | 58 cycles (bench builds of `15bd856` gave 50 at `L = 4` and 74 at `L = 1`) | bench `workload`, `runs/r04` |
| Bit-exact against the model | every LLR | 7 runs pass, 0 mismatches | `runs/r04` |
| Coverage | 90% lines and branches | passes | `runs/r04` |
| Mutants | 26 of 30, 14 of 20 | passes, 4 survivors argued equivalent | `runs/r04` |
| Cells | about 50,000 (ceiling 100,000) | 193,612 at `L = 2` (155,116 at `L = 1`, 293,875 at `L = 4`) | `runs/r01` |
| Outline | box 1.6:1, notch 40% by 45% | die 238.84 x 382.05 um, notch from (143.32, 210.06) | `runs/r02` |
| Utilization over the L | 53% | 53.02% at the floorplan | `runs/r02` |
| SLVT share | at most 28% of cells | 18.5% of placed cells | `runs/r02` |
| core_clk WNS after placement | within 5% of 943 ps (-47 ps) | -1,520 ps, TNS -4,098 ns, after `repair_design` | `runs/r03` |
| Bit-slice registers | at least 90% by script | 2,895 of 3,006 (96.3%) | `runs/r02` |
| Scan chains | 8, within 5% | 8 of 2,043 to 2,044 flops, 1 lockup latch | `runs/r02` |
| Constraints at placement | `signoff --early` | SIGNOFF PARTIAL, lock, placement, sdc, constrained, exceptions pass | `runs/r02` |

Open, in order of weight:
- Area. 193,612 cells against about 50,000, and over the size check's 150,000. Most of it is
  the inversion, the LLR generator and the Gram unit's multipliers. `L = 1` would shrink them but
  misses the latency until the pivot chain starts from the Gram words (review finding 8).
- Timing. After `repair_design` 9,760 endpoints miss, by up to 1.5 ns, and `repair_timing` did
  not converge. Every unit is short of depth: operand selects in the same cycle as multiplies,
  12-term sums, and control fan-outs without local copies (`runs/r03`).
- Two review findings on the LLR scaling (9 and 10 in `doc/design_review.rst`): the 16-bit
  `LLR_SCALE` cannot reach the scale that normal SNR needs, and the hard-layer LLRs are scaled by
  `G_kk` where the post-MMSE gain belongs.
- `signoff/pending` lists every sign-off check that fails or cannot run yet, with its reason.
- Not done yet: clock trees, routing, GDS, the whole sign-off run, the scan shift simulation, the
  four-state simulation and gate-level simulation. The CI run takes about an hour, most of it
  synthesis and global placement of 194,000 cells, against an aim of 20 minutes.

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
| `make synth`, `make floorplan`, `make place` | the flow stages; a stage reruns only when the content of its inputs changes |
| `make check` | the floorplan and scan target check on the placed database |

Builds go to `build/`, which is meant to be a link to a cache folder outside the checkout.
`THREADS` (default 4) pins the thread count so runs repeat, and `LANES` (default 2) sets L.
