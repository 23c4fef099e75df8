# MDET

MDET is the soft-output MIMO detector of an uplink baseband partition: four spatial layers of
16-QAM on four receive antennas, one enumerated layer over all 16 points, MMSE parallel
interference cancellation on the other three, and max-log LLRs, sixteen 6-bit values per
resource element pass. It is hardened flat on ASAP7 for 1.06 GHz (943 ps at SS, 0.63 V,
100 C), with seven SRAM macros in an L-shaped outline. The method follows "Low-Complexity MIMO
Detection Based on DRSD With ISMMSE-PIC" (IEEE Access, 2024), Sections III and IV.

![routed layout of build/rel2](runs/route.png)

The block is **not signed off**. The RTL was frozen at `b5bcb9c` (see `runs/rtl_freeze.rst`), and
the changes made since, each with the report that called for it, are listed there. The last GDS
(`build/rel3`, `runs/r35`) is of the RTL of `5a55199`. The layout checks run on it pass IR drop
and routing, and leave setup, hold, port register skew and slew open. No whole sign-off run has
been made since that of `runs/r28` (SIGNOFF FAIL, `runs/signoff.csv`). Since then the datapath units were
re-pipelined for logic depth, synthesis maps each of them on its own, and every unit clears from a
local copy of the core reset (`runs/r31` to `runs/r33`). The placement stage names its port
buffers and puts SLVT on the failing paths (`runs/r34`). ABC now maps each unit in a single pass,
since the five remapping rounds of ORFS's speed script left every cone of the inversion as deep
as its deepest one, and the LLR FIFO's output register sits behind four clock gates, so
`llr_ready` no longer drives its load selects (`runs/r35`). With those changes the block meets
the placement target: -46.85 ps, TNS -3.2 ns (placement `runs/place.png`), against 61.5 ps and
-33.0 ns in `runs/r34` and 239.8 ps and -635 ns in `runs/r28`. The margin is thin, and placements
of one inversion netlist have differed by 30 to 70 ps with unrelated netlist changes. The RTL of
`5a55199` with the flow of `runs/r34` went on through routing and the ECO (`build/rel3`,
`runs/r35`): no routing violations, and -238.0 ps and hold -24.5 ps after the ECO's repair and
reroute, where the routed database before it read -154.5 ps and -8.8 ps. Figures come from the
runs named in the last column, on the RTL named in the row.

| Target | Specification | Measured | Run |
|---|---|---|---|
| RE-pass rate at `L = 2` | one every 8 cycles | 8.00 cycles (`re_pass_cycles_x100` 800) | bench `workload`, on `d99aaca` |
| Latency | at most 64 cycles | 62 cycles at `L = 2`; `L = 1` is not supported (78 by the budget) | bench `workload`, on `ca99849` |
| Bit-exact against the model | every LLR | 16 bench items pass, 0 mismatches; the bench also passes on the synthesized and final netlists (24 of 24 items) | sign-off run of `build/rel`, `runs/r28` |
| Coverage | 90% lines and branches | 98.8% lines, 95.7% branches; the coverage check passes | function checks of `ca99849` |
| Mutants | 85% of all, 70% of control | pass, 26 of 30 and 18 of 20 (3 and 1 proved equivalent, 1 set aside); survivors 6, 17 and 21 are those answered in `runs/r08` and `runs/r12`, 22 and 104 are discussed in `runs/rtl_freeze.rst`, and 93 (the reset copy in the datapath gate's enable) has no test: a run from random register contents passes with it too (`runs/r34`) | function checks of `ca99849` |
| Cells | at most 150,000 logic cells by the size check (100,000 planned) | 148,183 after synthesis, 139,189 logic cells, at `L = 2`; the size check passes (164,679 in the final netlist of `runs/r28`) | `runs/r35` (`--only size` on `build/abc4`), on `ca99849` |
| Outline | box 1.6:1, notch 40% by 45% | die 221.562 x 354.510 um, notch from (132.948, 194.940) um, L-shaped core 63,166.2 um2 | `runs/r35` |
| Utilization over the L | 53% | 52.99% at the outline (`runs/r35`), 56.65% final in `runs/r28` | `runs/r35`, `runs/r28` |
| SLVT share | at most 28% of cells | 26.6% of 146,560 cells placed (13.7% of 164,679 final in `runs/r28`) | `runs/r35`, on `ca99849` with the flow of `42d5778` |
| core_clk WNS after placement | within 5% of 943 ps (-47 ps) | -46.85 ps, TNS -3.2 ns, no endpoint below -47 ps (-61.5 ps and -33.0 ns in `runs/r34`, -239.8 ps and -635 ns in `runs/r28`) | `runs/r35`, on `ca99849` with the flow of `42d5778` |
| Bit-slice registers | at least 90% by script | 2,703 of 2,829 (95.5%), none beyond 2 um after routing | `runs/r28` |
| Scan chains | 8, within 5% | 8 of 2,116 to 2,117 flops, 2 lockup latches; the shift simulation passes on the final netlist (16,935 of 16,935 flops) | `runs/r28` |
| Detail route | no violations | 0 violations, 1,228,895 um of wire; the kit has no antenna rules | `runs/r28` |
| Routed GDS, whole sign-off | SIGNOFF PASS | SIGNOFF FAIL: 23 checks pass, among them DRC, LVS, the RTL match, crossings, equiv, gatesim, placement, power, sdc, constrained and exceptions; slack open (func setup -240.8 ps at SS, output setup -212.1 ps, a register-file crossing 128.8 ps over its bound, hold -21.9 ps in func and -40.8 ps in shift), electrical open (6 slew pins, 1 capacitance pin); clocks fail (port registers up to 84.7 ps off their mean arrival, 4 clock pins at 102.5 ps of slew at TT) and IR fails on VSS (14% on the top row's rail below the notch, fixed in the grid stage, not yet rebuilt); routing fails only on a pending row that its pass left stale; figures in `runs/signoff.csv` | whole run of `build/rel`, `runs/r28` |
| Layout checks of the rebuilt GDS | SIGNOFF PASS | IR, grid, placement, macros, power (130.15 mW), parasitics, corners, sdc, constrained and exceptions pass; clock slew passes; port registers up to 51.1 ps off their mean (5 of 815, limit 47.15); setup -282.5 ps at SS; hold -6.9 ps in func, -38.7 ps in shift; 12 slew pins | `--only` run of `build/rel2`, `runs/r30` |
| Layout checks of the GDS of `5a55199` | SIGNOFF PASS | grid, placement, parasitics, corners, macros, power (132.34 mW), IR, routing, sdc, constrained and exceptions pass; setup -238.0 ps at SS, output setup -225.9 ps (the reset mask of `llr_data`), hold -24.5 ps in func and -9.2 ps in shift; port registers up to 65.3 ps off their mean (225 of 818, limit 47.15); 4 clock pins at 60.8 ps of slew at TT; 15 slew pins, worst 0.426 ns on the scan_en tree; DRC, LVS and the netlist checks not run | `--only` run of `build/rel3`, `runs/r35` |

Open, in order of weight:
- Timing after placement meets -47 ps by 0.15 ps (`runs/r35`). The worst paths are the
  synchronized core reset into the LLR output masks (-46.85 ps, 280 um from the south edge to the
  notch edge), `pri_valid` into the prior buffer's entry selects (-43.5 ps), the inversion
  (-24.6 ps) and the Gram unit (-24.4 ps). Placements of one inversion netlist have differed by 30
  to 70 ps with unrelated netlist changes (`runs/r34`, `runs/r35`), so the margin can go with the
  next change. A prior buffer that loads its entry under the write position alone removed the
  `pri_valid` class in its placement, but that placement ended at -57.95 ps on the reset path
  to `llr_data`, so it is not merged (`runs/r35`).
- After placement the flow loses ground. The placement of `42d5778` stands at -122.3 ps and hold
  -12.6 ps after the clock tree stage and -105.6 ps, TNS -33.5 ns, hold +6.8 ps after global
  route with no overflow; the worst path there launches 98 ps late behind the Gram gate and
  carries a 102 ps hold buffer (`runs/r35`). Detail route had no violations, and once extracted
  the routed database reads -99.3 ps, TNS -23.1 ns and hold -4.5 ps; it has had no ECO, GDS or
  sign-off run. On the RTL of `5a55199`
  (`build/rel3`, `runs/r35`) detail route had no violations and read -154.5 ps and hold -8.8 ps
  once extracted, and the ECO's repair and reroute of 4,940 nets left -238.0 ps and hold
  -24.5 ps, worse than it found.
- Design review rows 27 to 33 (`doc/design_review.rst`) leave the plan's text to be restated in
  cycles for the lanes' term load, the inversion's late prior variances and the LLR generator's
  queue, which the RTL does not follow as written; mutant survivor 93 needs a test. Row 37 notes
  that the LLR output gates' enable holds a term that no port can see.
- Sign-off of `build/rel2` (`runs/r30`): IR and clock slew pass; port registers up to 51.1 ps off
  their mean arrival (limit 47.15 ps, 5 of 815); setup -282.5 ps at SS, hold -6.9 ps in func and
  -38.7 ps in shift (the acknowledge crossing); 12 slew pins, worst 0.395 ns on the scan_en tree.
- Area. 148,183 cells at `L = 2`, about three times the estimate of 50,000, and 139,189 logic
  cells against the size check's 150,000 (`runs/r35`).
- `L = 1` misses the latency limit (review findings 8 and 23). `L = 2` is the build.
- Review findings 10 (hard-layer LLR scale), 24 (LLR scale precision at low SNR) and 25 (a
  clamped pivot at near-full-scale noise) are open in `doc/design_review.rst`.
- Timing-driven global placement stalls in its first resizer call (`runs/r17`); with the nets of
  over 20 loads held it runs, but placed no better (`runs/r34`). Unit fences and a density of
  0.62 placed worse (`runs/r34`).
- CI passed in 14 min 57 s on a fresh clone of `42d5778` with an empty home folder (synthesis
  226 s). The two CI runs on record before `6a8ea5f` lost ORFS's sub-make right after Yosys with
  no message; synthesis now asks ORFS for its Yosys netlist alone and runs it serially, and the
  cause of the loss was not reproduced here.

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
`REPAIR_SETUP=0` skips setup repair, for trial passes far from the clock, `PLACE_ITERATIONS`
(default 3000) caps the placement stage's setup repair, `SLVT_SHARE` (default 26) sets the SLVT
share of cells up to which placement swaps the gates of failing paths before that repair, and
`ECO_REPAIR=0` passes the routed
database through the ECO stage unchanged. Every stage's hash
includes the thread count, so a stage run at another count starts the flow again from synthesis.
The paths of the checkout and of the build folder are not part of the hash, so a build folder
can be copied and carried on.
