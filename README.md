# MDET

MDET is the soft-output MIMO detector of an uplink baseband partition: four spatial layers of
16-QAM on four receive antennas, one enumerated layer over all 16 points, MMSE parallel
interference cancellation on the other three, and max-log LLRs, sixteen 6-bit values per
resource element pass. It is hardened flat on ASAP7 for 1.06 GHz (943 ps at SS, 0.63 V,
100 C), with seven SRAM macros in an L-shaped outline. The method follows "Low-Complexity MIMO
Detection Based on DRSD With ISMMSE-PIC" (IEEE Access, 2024), Sections III and IV.

![routed layout of build/rel4e](runs/route.png)

The block is **not signed off**. The RTL was frozen at `b5bcb9c` (see `runs/rtl_freeze.rst`), and
the changes made since, each with the report, review or test that called for it, are listed
there. The last of them makes the core answer every commit request exactly once across a core
reset (`fa7037c`, `runs/r36`): a commit that the core had not answered when a core reset
came ends without applying its settings, and the port note gives the recovery. The layout of record is `build/rel4e`: the RTL
of `fa7037c` with the flow of `72b29f8`, whose ECO keeps the clocked cells' masters. The later
RTL commit `5030087` changes only a simulation check, but synthesis of it gives a netlist 16 cells
larger, so a rebuild of the current tree does not reproduce this layout exactly; a checkout of
`fa7037c` with `flow/` of `72b29f8` does. A whole `signoff` run of that GDS (`runs/r36`) passed 22 checks, among them DRC, LVS, the RTL match, equiv, gatesim, crossings, power and the timing audits. Slack, electrical and port register skew are open on their rows in `signoff/pending`. IR stopped with an error, since the run read bumps written by an earlier build, and passes when run again on this build's bumps (worst drop 2.98%). The routing check had not reported when the run was stopped. Timing is the main open item: this netlist
placed at -92.0 ps (the target is -47 ps, which the RTL of `ca99849` met at -46.85 ps in
`runs/r35`), the clock tree stage added 112 ps, and the routed block ends at -229.65 ps after the
ECO. Figures come from the runs named in the last column, on the RTL named in the row.

| Target | Specification | Measured | Run |
|---|---|---|---|
| RE-pass rate at `L = 2` | one every 8 cycles | 8.00 cycles (`re_pass_cycles_x100` 800) | bench `workload`, on `d99aaca` |
| Latency | at most 64 cycles | 62 cycles at `L = 2`; `L = 1` is not supported (78 by the budget) | whole sign-off run of `build/rel4e`, `runs/r36` |
| Bit-exact against the model | every LLR | 16 bench items pass, 0 mismatches; the bench also passes on the synthesized and final netlists (24 of 24 items) | whole sign-off run of `build/rel4e`, `runs/r36` |
| Coverage | 90% lines and branches | 98.8% lines, 95.7% branches; the coverage check passes | whole sign-off run of `build/rel4e`, `runs/r36` |
| Mutants | 85% of all, 70% of control | pass, 26 of 30 and 18 of 20; survivors 6, 17 and 21 are those answered in `runs/r08` and `runs/r12`, 22 and 104 are discussed in `runs/rtl_freeze.rst`, and 93 (the reset copy in the datapath gate's enable) has no test: a run from random register contents passes with it too (`runs/r34`) | whole sign-off run of `build/rel4e`, `runs/r36` |
| Cells | at most 150,000 logic cells by the size check (100,000 planned) | 147,980 after synthesis, 139,030 logic cells, at `L = 2`; the size check passes; 161,846 in the final database | whole sign-off run of `build/rel4e`, `runs/r36` |
| Outline | box 1.6:1, notch 40% by 45% | die 221.562 x 354.510 um, notch from (132.948, 194.940) um, L-shaped core 63,166.2 um2 | `runs/r35` |
| Utilization over the L | 53% | 52.99% at the outline, 58.30% placed in the final database | floorplan check and final check of `build/rel4e`, `runs/r36` |
| SLVT share | at most 28% of cells | 26.7% of 161,846 cells in the final database (27.0% of 146,207 after placement) | final check of `build/rel4e`, `runs/r36` |
| core_clk WNS after placement | within 5% of 943 ps (-47 ps) | missed: -92.0 ps, TNS -36.7 ns on `fa7037c`; -46.85 ps, TNS -3.2 ns on `ca99849` (`runs/r35`) | `build/rel4`, `runs/r36` |
| Bit-slice registers | at least 90% by script | 2,648 of 2,775 (95.4%), none beyond 2 um in the final database | final check of `build/rel4e`, `runs/r36` |
| Scan chains | 8, within 5% | 8 of 2,077 to 2,078 flops, 2 lockup latches; the shift simulation passes on the final netlist (16,623 of 16,623 flops) | `build/rel4e`, `runs/r36` |
| Detail route | no violations | 0 violations after the ECO's reroute, 1,142,479 um of wire before it; the kit has no antenna rules | `build/rel4e`, `runs/r36` |
| Routed GDS, whole sign-off | SIGNOFF PASS | not passed: 22 checks pass (lock, size, structure, design, bench, equiv, gatesim, mutants, coverage, grid, RTL match, placement, macros, parasitics, corners, LVS, power, DRC, crossings, exceptions, constrained, sdc); open: slack (func setup -229.65 ps at SS, output setup -76.8 ps, func hold -5.7 ps at FF, shift hold -52.7 ps at SS), electrical (3 slew pins), clocks (port registers up to 74.5 ps off their mean, limit 47.15 ps); IR errored on stale bumps and passes on this build's (VDD 2.87%, VSS 2.98%); routing not reported when the run was stopped | whole run of `build/rel4e` on `72b29f8`, `runs/r36` |

Open, in order of weight:
- Setup. The routed block misses by 229.65 ps at SS (1,744 of 34,070 endpoints, 84.07 ns in
  all), and the output path from the core reset synchronizer to `llr_data` by 76.8 ps. Placement
  of this netlist
  ended at -92.0 ps, with the inversion's `g_complex[1].minus` register into `g_complex[2].a_im_q`
  worst; repair sat on `llr_data` behind the core reset mask for most of its iterations. The
  clock tree stage then added 112 ps: the tree builder balanced the 36 copies of the datapath
  gate with two to eight latency buffers each, and on the worst path the launch clock arrives
  141 ps after the capture clock inside one unit; the Gram gate's clock pin arrives 325 ps ahead
  of the registers' mean (`runs/r36`). `-balance_levels` built the same tree. Placements of
  one inversion netlist differ by 30 to 70 ps with unrelated netlist changes (`runs/r34`,
  `runs/r35`, and 45 ps here).
- The ECO: with the clocked cells' masters kept (`72b29f8`) its repair took its estimate from
  -234.6 to -176.6 ps, but reroute and extraction gave 47 ps back and hold went from +0.6 to
  -5.7 ps (`runs/r36`). The earlier ECO was not run on the same database: two ECO routes
  (28 GB each) did not fit in memory together.
- Hold: -5.7 ps at FF in func (2 scan inputs of the LLR FIFO), and -52.7, -38.6 and -33.6 ps at SS, TT and FF in shift, from the core settings snapshot into the register file's copy (87 to 104 endpoints) (`runs/r36`).
- Slew: 3 pins over 0.32 ns at SS, worst 0.393 ns at `u_llr_gen/difference[77]`, and the scan_en tree's `scan_en_tree_3_0/A` at 0.337 ns at TT and FF; no capacitance pin over (`runs/r36`).
- Open items of the whole sign-off run are listed in `runs/r36` with their figures; `signoff/pending` holds a row for each open check.
- Design review rows 27 to 33 (`doc/design_review.rst`) leave the plan's text to be restated in
  cycles for the lanes' term load, the inversion's late prior variances and the LLR generator's
  queue, which the RTL does not follow as written; mutant survivor 93 needs a test. Row 37 notes
  that the LLR output gates' enable holds a term that no port can see. Rows 39 and 44 (a core
  reset overlapping a register reset, a commit after scan test) have no bench case.
- The handshake check of `5030087` was seen to fire on a copy whose acknowledge clears with the
  core reset, but not on the old handshake itself, whose sweep locks the ports before a reset
  follows a take. A drop flag whose clear wins over the reset copy survives every test; the port
  note leaves that outcome free.
- Area. 147,980 cells at `L = 2` after synthesis, about three times the estimate of 50,000, and 139,030 logic cells against the size check's 150,000; 161,846 cells in the final database (`runs/r36`).
- `L = 1` misses the latency limit (review findings 8 and 23). `L = 2` is the build.
- Review findings 10 (hard-layer LLR scale), 24 (LLR scale precision at low SNR) and 25 (a
  clamped pivot at near-full-scale noise) are open in `doc/design_review.rst`.
- Timing-driven global placement stalls in its first resizer call (`runs/r17`); with the nets of
  over 20 loads held it runs, but placed no better (`runs/r34`). Unit fences and a density of
  0.62 placed worse (`runs/r34`).
- CI passed in 23 min 32 s on a fresh clone of `789a9b6` with an empty home folder, run at low
  priority beside the flow (`runs/r36`), over the 20 minutes aimed at. The two CI runs on
  record before `6a8ea5f` lost ORFS's sub-make right after Yosys with no message; synthesis now
  asks ORFS for its Yosys netlist alone and runs it serially, and the cause of the loss was not
  reproduced here.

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
