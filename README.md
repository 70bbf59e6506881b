# Heron-DIR

Heron-DIR is the memory-directory state updater for one DDR5 channel of a four-socket server processor. Each 64-byte
line on the DIMMs carries its directory field in 16 of its 64 metadata bits under a SEC-DED code. When a read returns,
the block corrects and decodes the field, computes the next directory state from the requester and opcode, sends the
line to the mesh and, if the field changed, holds the line until the channel scheduler accepts a full-line rewrite.
Home-agent snoops to a line whose rewrite is pending wait in linked lists until that write is granted. The block
takes one line per cycle on ASAP7, flat, with 20 SRAM macros and about 46,000 synthesized cells. It comes in two speed
grades of the same RTL, outline and pins: `heron_dir` at 1.0 GHz (64 GB/s) and `heron_dir_1250` at 1.25 GHz (80
GB/s, for DDR5-8800 channels). Each grade has two ECO levels. `heron_dir_eco1` and `heron_dir_1250_eco1` add a log
of the first uncorrectable directory error as a functional ECO on the grade's routed database. `heron_dir_eco2` and
`heron_dir_1250_eco2` add a report-only error-injection register to the eco1 level as a metal-only ECO, made with the
spare cells alone. The base of every level holds 111 groups of spare cells. `heron_dir_compact` is a derivative
with the eco2 function at 1.0 GHz on a die of the released width and 85% of its area, laid out as a new base.

![Routed layout](doc/images/layout.png)

The picture is the routed layout of the 1.0 GHz grade with wires hidden, drawn by `make picture` from the final DEF
(`PICTURE_DEF`, `PICTURE_RESOLUTION=0.2`) of a development build with the stage inputs of commit 2639206. That DEF
equals the final DEF of release 1.7's 1.0 GHz grade byte for byte. The picture shows the metadata column and eight
data slices of the line buffer across the middle, the read-context macro north-west and the snoop-queue macro
north-east. The 1.25 GHz grade places the macros and pins the same way.

## Targets and results

All figures come from the release 1.7 run (`runs/2026-12-26-release-1.7.rst`) of commit b71ce87. Every level was
signed off with the release bars by `make signoff SIGNOFF_ARGS=--release` in a clean clone of its own, laid out at
2639206 and moved to b71ce87 before its sign-off ended, as the record gives, and each gave **SIGNOFF PASS**; the project's scripts and `make check-views` passed
on every level. The stage inputs of b71ce87 equal those of 2639206, which gives `core_reset_seen` a reset chain of its
own (`runs/2026-12-26-reset-reassertion.rst`). That changed the RTL, so every level was laid out again, and its figures
and hand-off files differ from release 1.6's. Releases 1.0 to 1.6 are rebuilt from their own commits (8f89fa2,
85476ab, 5f55e26, ab3ad37, 4be8716, fc50db9 and 9ba5a54), whose records give their figures. Paths through the SRAM
macros, power and IR drop rest on the macros' typical-only timing and power views and are estimates.

| Target (specification) | `heron_dir` bound | `heron_dir` result | `heron_dir_1250` bound | `heron_dir_1250` result |
|---|---|---|---|---|
| Core clock at SS, 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | 1.0 GHz, slack at least 0 | +69.8 ps | 1.25 GHz, slack at least 0 | +41.9 ps |
| Hold at SS and FF, 10 ps uncertainty | slack at least 0 | +3.1 ps at FF, +14.1 ps at SS | slack at least 0 | +3.6 ps at FF, +15.1 ps at SS |
| Fabric clock 500 MHz, 60 ps setup uncertainty | met in every corner | met | the same | met |
| Scan shift 100 MHz | setup and hold in shift mode | +449 ps setup at SS, +3.1 ps hold at FF | the same | +431 ps setup at SS, +3.6 ps hold at FF |
| Port budgets from the mean clock arrival | west 450, north 400, south 650 ps, AHB 1.0 ns | met, port registers within 15 ps of the mean (limit 50) | west 360, north 320, south 520 ps, AHB 1.0 ns | met, port registers within 20 ps of the mean (limit 40) |
| Clock tree | clock slew at most 60 ps | 24 ps; `clk_core` mean arrival 240.5 ps and skew 28 ps at SS | the same | 23 ps; mean arrival 249.3 ps and skew 34 ps at SS, 148.6 ps at FF |
| Throughput | at least 1000 lines per 1000 cycles | 1000 (64 GB/s) | the same, at least 70.4 GB/s | 1000 (80 GB/s) |
| Read return to mesh response | at most 5 cycles | 4 | the same | 4 |
| Write credit to write data | at most 5 cycles | 4 | the same | 4 |
| Waiting line after a mesh stall | bounded in cycles (specification, Waiting lines) | 548 cycles at one return per cycle, 286 at 0.8 | the same | 625 and 322 cycles |
| Size | at most 100,000 synthesized cells | 45,218 synthesized, 62,626 after layout with 1,665 spare cells | the same, and at most 15% more cell area | 45,934 synthesized (+1.0% cell area), 61,453 after layout with 1,665 spare cells |
| SLVT share | at most 28% of cells | 0% | at most 28%, after every stage | 8.1% placed, 6.0% after the tree, 2.9% routed (2.95% without the spares) |
| Outline | 1.6:1, 53% starting utilization, die 39,508 to 39,509 um2 | die 251.424 x 157.140 um, 53.25% at the floorplan, 60.0% routed (59.4% without the spares) | the released outline and pins | the same outline, pins and pin order (sign-off `frozen`), 53.43% at the floorplan, 59.9% routed (59.3% without the spares) |
| Routing layers | signals M1 to M7, M8 and M9 for power | met, 0 router violations, 649,482 um of wire | the same | met, 0 router violations, 662,627 um of wire |
| Static IR drop | at most 3% per rail at 1.5 and 1.0 mW per macro | 1.04% on VDD, 0.99% on VSS, at 115.0 mW | at most 3% at 1.875 and 1.25 mW | 1.28% on VDD, 1.28% on VSS, at 142.9 mW |
| DRC and LVS | no class of error beyond a stock block's | pass | the same | pass |
| Withdrawn `fakeram_256x128` | none in netlist or GDS | none | the same | none |
| Scan | 16 balanced core chains and one fabric chain | 782 to 783 flops a core chain, 52 on the fabric chain, every chain shifts | the same | the same |
| Reset | no control output unknown after reset | passes on RTL and routed netlist | the same | passes |
| Timing exceptions | each with a written reason | 15, covering 816 endpoints | the same | 15, covering 810 endpoints |
| Testbench | bench, coverage, mutants, gate-level runs | pass, 12 runs | the same bench at 0.8 ns and a 2.003 ns fabric clock | pass, 12 runs |
| Spare cells | every row site within 20 um of a complete group, every spare tied, fixed and protected | 111 groups of 15, largest distance 18.17 um, spare check passes after every stage | the same | 111 groups, 17.95 um, passes |

## Functional ECO levels

The figures come from the release 1.7 run (`runs/2026-12-26-release-1.7.rst`), which made both eco1 levels again on
the grades' new bases with spare cells, from a clean checkout of b71ce87, and gave **SIGNOFF PASS** for each with the
release bars; the project's scripts and `make check-views` passed on both. The first ECO run, on the bases without
spares, is `runs/2026-12-24-eco1.rst`. Every target of the grade stands for its ECO level, and the ECO adds its own.
Paths through the SRAM macros, power and IR drop are estimates, as for the grades.

| Target | `heron_dir_eco1` | `heron_dir_1250_eco1` |
|---|---|---|
| Start cells moved or removed (ECO target: none) | none, and none resized, the 1,665 spares included | the same |
| Cells added (ECO target: at most 600) | 394, 88 of them scan flops | 388, 88 of them scan flops |
| Core clock setup at SS, 5% OCV | +60.1 ps at 1.0 GHz | +36.6 ps at 1.25 GHz |
| Hold at FF and SS | +3.2 ps and +14.1 ps | +3.6 ps and +15.0 ps |
| Clock slew at TT, at most 60 ps | 29.0 ps, at a flop of the log | 29.8 ps, at a staging flop of the log |
| Port registers from the mean clock arrival | 14.8 ps (limit 50) | 20.0 ps (limit 40) |
| Throughput, return to response, credit to write | 1000 lines per 1000 cycles, 4, 4 | 1000 (80 GB/s), 4, 4 |
| Outline, pins and pin order | the grade's (sign-off `frozen`), abstract equal pin by pin | the same |
| Scan | 16 core chains of 788 and 789 flops, fabric chain 52, every chain shifts | the same |
| Static IR drop, at most 3% per rail | 1.04% on VDD, 0.99% on VSS, at 115.3 mW | 1.28% and 1.28%, at 143.2 mW |
| SLVT share, at most 28% | 0% | 2.87% |
| Spare cells | unused, tied, FIRM and do-not-touch (spare check) | the same |
| Equivalence with the synthesized patched RTL | sign-off `equiv` and the project's own proof pass | the same |
| Register map | ID 0x48445232, ERROR_ADDRESS at 0x01C, ERROR_INFO at 0x020 | the same |

The change lives in `eco/eco1/` as patches of the RTL, the testbench with its reference model and the reset bench,
which make applies to a copy under `build/eco1/src`, and as the patch logic `eco/eco1/log_patch.sv`. The ECO stage is
`flow/eco1.tcl`.

## Metal-only ECO levels

The figures come from the release 1.7 run (`runs/2026-12-26-release-1.7.rst`), which made both eco2 levels on the
eco1 levels' new routed databases from a clean checkout of b71ce87 and gave **SIGNOFF PASS** for each with the release
bars; the project's scripts and `make check-views` passed on both. The 1.0 GHz level's sign-off was run a second time
in its clone, on the same build, after the first had failed only its record check. Every target of the grade stands
for its eco2 level. Paths through the SRAM macros, power and IR drop are estimates, as for the grades.

| Target | `heron_dir_eco2` | `heron_dir_1250_eco2` |
|---|---|---|
| Cells added, removed, moved or resized (ECO targets: none) | none of each, the fill included | the same |
| Base layers, pins, pin order, outline, M8, V8 and M9 (sign-off `frozen`) | kept | kept |
| Nets rerouted (bound 136, against 68 nets that the stage edits in each level) | 83, 34 of them new | 86, 34 of them new |
| Spares used | 34 in 10 groups: NAND2 12, NOR2 8, INV 4, XOR2 3, BUF 3, AOI22 2, OAI22 1, scan flop 1 | the same, in 10 groups |
| Core clock setup at SS, 5% OCV | +60.1 ps at 1.0 GHz | +34.9 ps at 1.25 GHz |
| Hold at FF and SS | +3.2 ps and +14.1 ps | +3.6 ps and +15.0 ps |
| Long hop from the return stage through three spare repeaters, setup at SS | +589.4 ps | +411.4 ps |
| Armed flop's clock leaf, worst clock slew at SS in the stage (sign-off's limit 60 ps at TT) | `clknet_leaf_358_clk_core`, 43.6 ps | `clknet_leaf_179_clk_core`, 34.1 ps |
| Level's worst clock slew at TT | 30.3 ps | see the eco1 level |
| Throughput, return to response, credit to write | 1000 lines per 1000 cycles, 4, 4 | 1000 (80 GB/s), 4, 4 |
| Scan | core chains 0, 1 and 2 of 789 flops, the rest 788, fabric chain 52, every chain shifts | the same |
| Static IR drop, at most 3% per rail | 1.04% on VDD, 0.99% on VSS, at 115.3 mW | 1.28% on VDD, 1.28% on VSS, at 143.2 mW |
| Spare groups left complete, largest distance from a row site to one | 101, 73.7 um | 101, 65.3 um |
| Equivalence with the synthesized patched RTL | sign-off `equiv` and the project's own proof pass | the same |
| Register map | ID 0x48445233, ERROR_INJECT at 0x024 | the same |

The change lives in `eco/eco2/` as patches of the eco1-patched RTL, testbench, reference model and reset bench, which
make applies after eco1's to a copy under `build/eco2/src`, and as the gate-level patch `eco/eco2/inject_patch.v`,
written in spare masters alone. The stage `flow/eco2.tcl` maps it onto the nearest unused spares, keeps their names,
and routes the changed nets with the fill in place. `scripts/route_diff.py` checks that no cell and no M8 or M9 strap
changed.

## Compact derivative

The figures come from the release 1.7 run (`runs/2026-12-26-release-1.7.rst`), which built the derivative from a
clean checkout of b71ce87 and gave **SIGNOFF PASS** with the release bars, and in which the project's scripts and
`make check-views` passed. The power by part and the drop by band in the specification come from the derivative's
first layout (`runs/2026-12-25-compact.rst`). The `heron_dir_eco2` column comes from the same run. Every target of the 1.0 GHz grade but the outline stands
for the derivative, on the eco2-patched RTL and bench. Paths through the SRAM macros, power and IR drop are
estimates, as for the grades.

| Target | Bound | `heron_dir_compact` | `heron_dir_eco2`, same function on the released outline |
|---|---|---|---|
| Die | released width 251.424 um, at most 486 rows, at most 33,582 um2 | 251.424 x 133.380 um, 486 rows, 33,534.9 um2 (84.9%) | 251.424 x 157.140 um, 39,508.8 um2 |
| Utilization (reported) | | 63.01% at the floorplan, 70.85% routed (70.28% without the spares) | 53.25% at the floorplan, 60.14% routed (the eco1 level's cells, which eco2 keeps) |
| Core clock setup at SS, 5% OCV | 1.0 GHz, slack at least 0 | +75.7 ps | +60.1 ps |
| Hold at FF and SS | slack at least 0 | +3.6 ps and +4.9 ps | +3.2 ps and +14.1 ps |
| Port registers from the mean clock arrival | within 50 ps | 21.6 ps | 14.8 ps |
| Clock slew | at most 60 ps | 23.5 ps | 30.3 ps |
| Throughput, return to response, credit to write | 1000 lines per 1000 cycles, 5, 5 | 1000, 4, 4 | 1000, 4, 4 |
| Pins | line data at the grade's x and layer, every pin on its edge in its order, east pins two M4 tracks apart | met (floorplan check); 740 west and east pins moved along their edges, and the 582 north pins with the top edge | the grade's |
| Static IR drop | at most 3% per rail | 0.93% on VDD, 0.92% on VSS, at 114.7 mW | 1.04% and 0.99%, at 115.3 mW |
| Wire length, router violations | signals M1 to M7 | 646,039 um, 0 | 669,052 um, 0 |
| Scan | 16 balanced core chains and the fabric chain | 788 to 789 flops a core chain, 52 on the fabric chain, every chain shifts | 788 to 789 flops a core chain, 52 on the fabric chain, every chain shifts |
| Spare cells | every row site within 20 um of a complete group | 94 groups, 18.09 um | 101 complete of 111, 73.7 um |
| Equivalence with the synthesized eco2-patched RTL | sign-off and the project's own proof | both pass | both pass |
| SLVT share | at most 28% | 0% | 0% |

The derivative synthesizes the eco2 copy with the 1.0 GHz grade's settings (45,757 cells, the same netlist as the eco2
level's synthesis) and runs the grade's stages after its own floorplan script, `flow/floorplan_compact.tcl`, in
`build/heron_dir_compact`. The snoop-queue macro stays in the north-east corner and sets the north band's height, the
south band takes 70 rows, and every east pin sits beside the south band. The specification's section Compact
derivative gives the outline, the band budget and the pins, and the integration guide lists every pin that moved.

![Compact derivative, routed](doc/images/heron_dir_compact.png)

The picture is the derivative's routed layout with wires hidden, drawn by `make picture GRADE=heron_dir_compact` with
`PICTURE_DEF` set to the final DEF that release 1.7's clone of the derivative built and signed off, with
`PICTURE_PNG` set to this file and `PICTURE_RESOLUTION=0.2`.

## Status

RTL freeze is declared, and the 1.25 GHz grade closed with the RTL unchanged. After freeze an RTL change needs a reason
from a report, a review or a failing test, written in its commit message. The outline is fixed at a core of 247.968
by 154.980 um and a die of 251.424 by 157.140 um, and both grades' limits hold the die area. The compact derivative
has its own outline, of the same width and 486 rows.

Closed:

- Release 1.7 (`runs/2026-12-26-release-1.7.rst`): every level laid out again and signed off with the release bars
  after the core reset's chain of its own, with the project's scripts and `make check-views` passing on each.
- A core reset asserted again in the `clk_fab` cycle after the AHB slave's release: `core_reset_seen` is the second
  stage of a reset chain of its own, whose first stage feeds nothing else, and the slave reads the core reset from it
  alone. So every register of the slave takes such an assertion at an edge, an address phase at R3 waits one cycle and
  gets ERROR after the new A2, and the release keeps its edge (`runs/2026-12-26-reset-reassertion.rst`). The
  interface's AHB and the resets section says what a second assertion does. The reset crossing bench asserts the core
  reset again 30 ps on either side of R1 to R3 with an access taken at R1 to R4, copies each register that reads it
  from a shadow instance in turn, and checks the wait cycles in zero delay. It fails 198 of 79,437 checks on the RTL
  before the fix. No ECO script or patch became unneeded: both ECOs' patches apply with line offsets only.
- Release 1.6 (`runs/2026-12-25-release-1.6.rst`): every level signed off with the release bars after the reset
  crossing repair, with the project's scripts and `make check-views` passing on each.
- The reset crossings between the clock domains: each reset's assertion reaches the other domain's handshake through
  one register (`core_reset_seen`, `fab_in_reset`), `ahb_hreadyout` also takes it at an edge that would end a waiting
  access, the core end takes no request while it sees either reset, and the held request fields and the read data
  have no reset. Every level is laid out again from the repaired RTL, with both ECOs' patches, patch logic and faults
  carried over (`runs/2026-12-25-reset-crossing.rst`). The interface's AHB and the resets table and the
  specification's Resets section give the exact edges of each case, and the reset crossing bench (`make unit-reset`,
  in CI) checks them and the skew between registers that take an assertion. It fails on the RTL before the repair.
- Six document cases: STATUS bit 24 through the cycle of the last rewrite by tag, the scheduler's credit count, tag
  re-grant at a launch by bypass, walker timing behind earlier lists, the load under which the block sustains one line
  per cycle, and stopping `clk_fab` between accesses.
- Release 1.5: one `make signoff SIGNOFF_ARGS=--release` from a clean checkout of fc50db9 signed off all seven levels,
  and the project's scripts and `make check-views` passed on each (`runs/2026-12-25-release-1.5.rst`). The six
  released levels' 48 hand-off files equal release 1.4's.
- The compact derivative `heron_dir_compact`: its locked limits, design description and sign-off configuration, the
  eco2 copy synthesized at the 1.0 GHz grade's settings, its own floorplan on 486 rows with the bands, macro places
  and pin windows derived by query, the grade's later stages, a whole sign-off (PASS) with its faults (the line-data
  pin moved among them) and rows in `runs/signoff.csv`, the project's scripts, its views and `make check-views`
  (`runs/2026-12-25-compact.rst`). The floorplan and scan check holds it to its width, rows, area and pin rules and
  reports its aspect ratio and utilization, while the six released levels' checks print as before.
- The eco2 patch netlist's proof against its next-state functions is rerun by `make patch-proof` with Yosys, in CI
  and in the eco2 levels' own checks. It fails on a wrong gate and on the armed flop's scan inputs swapped.
- The metal-only ECO eco2 on both eco1 levels: the injection's RTL, bench and reference-model change and the reset
  bench's new ID as patches, the gate-level patch of spare masters, the stage that maps it onto unused spares with
  their names kept, the used-spare list, and each eco2 level's sign-off with no cell added, removed, moved or resized,
  M8, V8 and M9 unchanged and the nets rerouted within the bound of 136. Sign-off plants four injection faults
  (armed cleared a cycle late, the injection reaching the response, armed kept through a core reset, the write losing
  at the sampling edge), which the bench catches, and the eco2 start-cell, spare and chain faults.
- The checks that pass over spares by name pass over unused spares only: the floorplan and scan check, the scan shift
  simulation, the clock report and the spare check count a used spare flop as a functional scan flop and clock sink,
  and each still fails on a functional flop off its chain. The floorplan and scan check has a target on the final
  database alone (`make final-check`), so sign-off plants its fault too. The spare check on an eco2 level fails on an
  unused spare moved, connected or unprotected and on a used spare moved, and reports the groups left complete.
- Spare cells in the base of both grades: 111 groups of 15 LVT cells placed by a cover of the rows, every row site
  within 18.3 um of a complete group, tied, FIRM and protected, checked at the end of every stage and on every level's
  final database by the spare check, which sign-off's faults check sees failing on a moved spare and on a spare input
  on a functional net. The scan shift simulation, the floorplan and scan check, the clock report and the eco1 stage
  pass over the spares by name, and the scan shift still fails on a functional flop off its chain (a planted fault).
  Each level's views carry the spare list (`heron_dir.spares.csv`).
- The eco1 levels made again on the bases with spares: spares are start cells, none moved or used, and the stage
  clears do-not-touch only on the cells that it marked. Its start-cell check fails on a moved start cell, and the
  log's functional faults (the load without staging, a clear that loses an event, the count and load late together,
  a clear replayed after a fabric reset) are planted by sign-off and caught by the bench.
- The log's bench now checks the load at its absolute cycle from the return, a core reset in the clearing cycle and a
  fabric reset swept over a log clear, at both clock ratios and at 10 different starting phases of the fabric clock.
- The repair stage's hold at FF now predicts sign-off's within 0.6 ps. The gap of release 1.2 came from the layout
  tool's own extraction, which read 7.8% more capacitance than sign-off's; the repair, eco1 and views stages now
  extract as sign-off does, and the hold margin is 3 ps (`runs/2026-12-24-spares.rst`).
- The functional ECO eco1 on both grades: the log's RTL, bench and reference-model change as patches, the ECO stage,
  each ECO level's sign-off (PASS without the release bars) and the project's scripts on each ECO level: scan shift
  through all 17 chains, the four-state reset check with the new ID, the SLVT share, the clock report, the floorplan
  and scan check, the withdrawn-macro check, equivalence and the view check against the grade's abstract.
- The GDS is written with its date fields at zero, and two streams of one DEF gave the same bytes.
- The full RTL, self-checking testbench with its reference model, the two protocol models, constraints for both modes
  and both grades, and the flow from synthesis through routing, the repair stage on the extracted routes, GDS and
  hand-off views.
- The 1.0 GHz grade: one `make signoff` from a clean checkout passes the whole sign-off and every project script.
- The 1.25 GHz grade: its sign-off passes at 0.8 ns with the locked bench unchanged, its pins and outline equal the
  1.0 GHz grade's, and every project script passes on its build.
- The two mutants that survived the release 1.0 runs: the 1.25 GHz grade's whole sign-off, with the tests added after
  that release, caught 30 of 30 drawn mutants and 20 of 20 in control logic.
- The timing models' extra setup and hold on the load-enabled inputs: the layout tool timed two pins of a gate on one
  net as switching together. The views are now written with each pin timed on its own, and `make check-views` passes
  on both grades (`runs/2026-12-23-model-pessimism.rst`). The release 1.0 models still carry up to 17 ps of it.
- The four order checks of the replayed model cases that no fault had failed were each seen failing on a seeded RTL
  fault, which sign-off's faults check plants (`runs/2026-12-23-model-case-faults.rst`). Three of them print only after
  another check of the same case has failed, so they catch nothing that the bench would miss without them.

- CI runs in three lanes side by side (each grade's function checks with its ECO levels', and the two grades' flows)
  and took 9 minutes 43 seconds alone from a clean clone of b2e843f, with the counter's unit bench, against 22
  minutes 38 seconds for the last landed CI run in one lane.
- The eco2 levels' own equivalence proof holds from any state, as the other levels' does: the copy that the checker
  reads gives the used spare flop the armed register's synthesized name, with the logic unchanged
  (`tools/README.rst`, `runs/2026-12-25-eco2-proof.rst`). It was seen failing on a netlist whose armed flop takes the
  write data and the kept value swapped.
- The floorplan and scan check's fault, a functional flop off its chain, is planted by sign-off on all six levels
  through `make final-check`, and was caught on each (`runs/2026-12-25-final-check-faults.rst` for the grades and
  eco1 levels, `--only faults`).

Open, and weaknesses found:

- The reset crossing bench moves one whole register at a time between two instances, at one edge, in zero delay. It
  models no metastability, no skew between bits of a register, between two registers at once or on combinational
  fanout, and no release within a setup window, and it never copies the synchronizer flops themselves. Its repeated
  core resets have no access waiting at the second reset's first edge and no fabric reset beside them, every case runs
  at the 2 to 1 clock ratio, and its expected edges are its own reading of the interface's table.
- `core_reset_seen` and the synchronizer `u_core_reset_fab` take `rst_core_n` through two first stages. A release
  within their recovery window can reach them one edge apart, which by reasoning, not by simulation, only moves the
  fabric side's release by one edge, since no access can wait in the cycle of a release.
- On the fabric side two registers take the core reset's assertion, `core_reset_seen` and `ahb_hreadyout` at an edge
  where it would rise. Within the setup window they can take it one edge apart. The access then ends with OKAY or
  with the two-cycle ERROR, and the bus is free, but its edges can differ by one from the interface's table.
- The specification's Size section gives the trial synthesis's registers by unit, from before the reset-crossing
  repairs, which added three registers to the register block.
- `duplicates` flags the reset crossing bench's two pairs of reset synchronizers, one for the block and one for its
  shadow copy, and the seven lines that start the recording and present the access, which the repeated-reset cases
  repeat from the single-reset cases.
- The eco2 patch used 10 spare groups on each grade, in the south-east corner and on the return-stage valid's run,
  which raised the largest distance from a row site to a complete group to 73.7 and 65.3 um. A next metal-only fix in that
  corner has to reach further or use the broken groups' remaining cells.
- The armed flop's scan input comes from a chain link 50.4 and 19.5 um away, the nearest one whose two flops share a
  free leaf with it; in the first eco2 run a mapping at the nearest link across two leaves missed scan hold by 2.0 ps
  at FF.
- The nets-rerouted bound of each eco2 configuration is 136, twice the 68 nets that the first eco2 runs edited. The
  stage edits 68 nets on both levels of this layout too, and the nets rerouted (83 and 86) stay far below the bound.
- The injected event at UNCORRECTABLE's top count is tested in two parts, not in one run: the block's bench cannot
  reach 0xFFFFFFFF, which takes 2^32 events through the ports, and may not reach inside the block to preset the
  counter (`signoff help function`, bench rules). The eco2 bench shows that an injected return raises the same event
  input of UNCORRECTABLE's counter as a real double error, and the counter's unit bench
  (`tests/unit/event_counter_tb.sv`, `make unit-counter`, in CI) presets the count by force and checks an event at
  and below the top count, and a clear or reset in an event's cycle at the top count. It fails on a counter that
  wraps and on a clear that drops the event in its cycle.
- The eco2 levels' bench is the slowest: in the release 1.4 run its check ended 921 s into the 1.0 GHz eco2 sign-off,
  against 404 to 755 s for the other levels (other checks running beside it), and in CI it took 186 and 190 s against
  132 and 134 s for the eco1 levels. Its compile is longer because the simulator copies each task body into every
  call of the injection run. A leaner version of that run passed the bench and caught the four faults in a trial outside the
  repository, but had no coverage, mutant or gate-level run, so it is not in the repository.
- The ECO levels' timing models can differ from the grades' at the sample ports, because the eco1 stage hangs log
  flops on leaves that clock ports' sample registers, whose clock then comes later (traced for release 1.4 in
  `runs/2026-12-25-model-difference.rst`). The worst clock slew of each ECO level is at a flop of the log, 29.0
  and 29.8 ps against 60 ps at TT.
- Hold at FF is the thinnest margin, +3.1 to +3.6 ps over the seven levels, set by the repair's 3 ps.
- The 1.25 GHz grade's setup margin moves with each layout: +49.3 ps in release 1.5, +27.7 ps in release 1.6 and
  +41.9 ps in release 1.7, with the RTL's timing paths unchanged.
- The compact derivative was laid out on one floorplan, which met every target, so no second band split or pin plan
  was tried against it.
- `flow/floorplan_compact.tcl` repeats the released floorplan script's macro search, column placement and power grid,
  and its reader of the reference DEF's pins is repeated in the floorplan and scan check. Sharing them would change
  the released levels' floorplan script, a stage input that they must keep byte-equal.
- The CI time with the fourth lane was measured beside a whole sign-off on 8 threads, not alone.
- The log's bench derives the absolute cycle from the documented handshake latency, since no port shows the load
  directly, and its mutant draw with another seed left a survivor on the ECO's path (`uncorrectable_event` losing its
  reset), which no bench can see while every consumer is held in reset for 16 cycles.
- The repair stage's setup figure reads up to 10 ps below sign-off's at 1.25 GHz, because it picks another register
  for the port budgets' mean arrival; it errs on the safe side.
- A waiting line cannot leave during a run of returns that all write its bank; the bound in the specification assumes
  returns that reach both banks, or the channel's average of 0.8 lines per cycle over the wait.
- The SRAM macros have typical-only timing and power views, so every figure on a macro path, the power and the IR drop
  are estimates.
- The reset pins are timed by a 1.0 ns maximum delay alone, with no port budget, which sign-off accepts.

## Release 1.7

Release 1.7 is commit b71ce87. Its RTL, from 2639206, gives `core_reset_seen` a reset chain of its own, and every
level is laid out again (`runs/2026-12-26-reset-reassertion.rst`). Each level was built in a clean clone of its own with an empty `HOME` by
`make signoff SIGNOFF_ARGS=--release` limited with `RUN_GRADES`, followed by `make check-views`
(`runs/2026-12-26-release-1.7.rst`, with every level's verdict and the SHA-256 of its hand-off files). The clones were
laid out at 2639206 and moved to b71ce87, which only renews the record of endpoints under exceptions, before their
sign-off ended; make found every stage unchanged. `heron_dir_1250_eco2` was signed off at 2639206 in a clone without
the lock beside it, so its lock check was not applicable there, and the lock check at that commit passed on its own.
No ECO script or patch became unneeded with the new layout. The commits after b71ce87 change documents and records
only.

## Release 1.6

Release 1.6 is commit 9ba5a54, which repairs the reset crossings between the clock domains and lays every level out
again (`runs/2026-12-25-reset-crossing.rst`). Each level was signed off with `make signoff SIGNOFF_ARGS=--release`
from a clean checkout with an empty `HOME`, followed by `make check-views`, in clones side by side limited with
`RUN_GRADES`: both grades from 8e2f529, the four ECO levels from 51b8498 and the compact derivative from 9ba5a54
(`runs/2026-12-25-release-1.6.rst`, with every level's verdict and the SHA-256 of its hand-off files). The first run
of 8e2f529 failed the 1.0 GHz eco1 level's clock slew and the derivative's signal slew, and the two commits after it
mended the flow: 51b8498 changes only the eco1 stage's choice of clock leaves, and 9ba5a54 only the post-route
repair, which leaves both grades' routed databases byte-equal. Releases 1.0 to 1.5 rebuild from their own commits.
Between 9ba5a54 and 31f2a22 the commits changed documents and records only.

## Release 1.5

Release 1.5 is commit fc50db9, which adds the compact derivative `heron_dir_compact`. One `make signoff
SIGNOFF_ARGS=--release` from a clean checkout of it, with an empty `HOME`, built all seven levels to GDS and hand-off
views in 4 hours 8 minutes at 8 threads and gave **SIGNOFF PASS** for `heron_dir`, `heron_dir_1250`, `heron_dir_eco1`,
`heron_dir_1250_eco1`, `heron_dir_eco2`, `heron_dir_1250_eco2` and `heron_dir_compact`; the project's scripts passed
on each build and `make check-views` on all seven (`runs/2026-12-25-release-1.5.rst`, with the SHA-256 of each
level's hand-off files). The 48 hand-off files of the six released levels equal release 1.4's, and the derivative's
eight are new. The commits after fc50db9 add documents, records, report scripts and a shorter form of the patch
proof's script; they change no stage's input and no hand-off file.

## Release 1.4

Release 1.4 is commit 4be8716, which adds the two eco2 levels. One `make signoff SIGNOFF_ARGS=--release` from a
clean checkout of it, with an empty `HOME`, built all six levels to GDS and hand-off views in 3 hours 9 minutes at 8
threads and gave **SIGNOFF PASS** for `heron_dir`, `heron_dir_1250`, `heron_dir_eco1`, `heron_dir_1250_eco1`,
`heron_dir_eco2` and `heron_dir_1250_eco2`; the project's scripts passed on each build and `make check-views` on all
six (`runs/2026-12-25-release-1.4.rst`, with the SHA-256 of each level's hand-off files). All 48 hand-off files equal
the earlier records: the four levels of release 1.3 rebuild to the same bytes. A first release 1.4 run, of 7496ec6,
stopped at the eco2 levels on a missing make dependency, which bbc96d8 restored; that run's record stays as
`runs/2026-12-24-release-1.4.rst`. The commits after 4be8716 run CI in three lanes, prove the eco2 levels from any
state, plant the floorplan and scan check's fault on every level, and add records; they change no stage's input and
no hand-off file.

## Release 1.3

Release 1.3 is commit ab3ad37, from which all four levels pass sign-off with spare cells in their base. One `make
signoff SIGNOFF_ARGS=--release` from a clean checkout of it built both grades and both ECO levels to GDS and hand-off
views and gave **SIGNOFF PASS** for `heron_dir`, `heron_dir_1250`, `heron_dir_eco1` and `heron_dir_1250_eco1`, and the
project's scripts and `make check-views` passed on all four builds (`runs/2026-12-24-release-1.3.rst`, with the
SHA-256 of each level's hand-off files). Every figure and checksum differs from release 1.2's, whose record stays as
the record of commit 5f55e26.

## Release 1.2

Release 1.2 is commit 5f55e26, from which all four levels pass sign-off. One `make signoff SIGNOFF_ARGS=--release`
from a clean checkout of it built both grades and both ECO levels to GDS and hand-off views and gave **SIGNOFF PASS**
for `heron_dir`, `heron_dir_1250`, `heron_dir_eco1` and `heron_dir_1250_eco1`, and the project's scripts and
`make check-views` passed on all four builds (`runs/2026-12-24-release-1.2.rst`, with the SHA-256 of each level's
hand-off files). The grades' figures and every hand-off file but the GDS equal release 1.1's. The GDS is now written
with its date fields at zero, so it rebuilds to the same bytes. Each ECO level's abstract equals its grade's byte for
byte, and its timing models differ from the grade's by up to 9.0 ps at the sample ports. What stays open is listed
under Status.

## Release 1.1

Release 1.1 is commit 85476ab, from which both grades pass sign-off. One `make signoff SIGNOFF_ARGS=--release` from a
clean checkout of it built both grades' GDS and hand-off views and gave **SIGNOFF PASS** for `heron_dir` and for
`heron_dir_1250`, and the project's scripts and `make check-views` passed on both builds
(`runs/2026-12-23-release-1.1.rst`, with the SHA-256 of each grade's hand-off files). What is signed off is each grade
at the specification's targets as in the table above. The 1.0 GHz grade's abstract, netlist, SPEF and SDC equal
release 1.0's, and its timing models are new, written with each input pin of a gate timed on its own. What stays open
is listed under Status: the thin hold margin of the 1.25 GHz grade, the waiting-line bound's assumption, and the
estimates that rest on typical-only SRAM views.

| Hand-off file, in `build/GRADE/views/` | Made by |
|---|---|
| `heron_dir.gds` | `make gds`: `scripts/gds_merge.py` merges the kit's cell layouts into the routed DEF |
| `heron_dir.lef` | `make views`: abstract of the routed design, every used layer blocked |
| `heron_dir.slow.lib`, `heron_dir.fast.lib` | `make views`: timing model, one corner a session, output arcs derated by `scripts/derate_model.py` |
| `heron_dir.v`, `heron_dir.spef`, `heron_dir.sdc` | `make views`: routed netlist, extracted parasitics, constraints without driving cells |
| `heron_dir.spares.csv` | `make views`: every spare cell's instance, master, location and orientation (from release 1.3) |
| `scripts/make_kit.sh` | The script that removes `fakeram_256x128` from a copy of the kit |

Release 1.0 was commit 8f89fa2, the 1.0 GHz grade alone (`runs/2026-12-23-release-1.0.rst`). Its timing models ask up
to 17 ps more setup or hold than the block on 30 inputs into load-enabled registers, which release 1.1's models no
longer do.

## Building and testing

The test command is `make ci`. It runs the event counter's unit bench (`make unit-counter`), the register block's
reset crossing bench on the RTL and both ECO copies (`make unit-reset`) and the eco2 patch netlist's proof
(`make patch-proof`), makes the 1.0 GHz grade's floorplan, whose pins the 1.25 GHz grade and the
compact derivative take, and then runs four lanes side by side, each on `CI_THREADS` (4) cores, printing each lane's
output whole when the lane ends. The first runs the sign-off command on the 1.0 GHz grade's lock, design description,
testbench, coverage and mutants, then on each of its ECO levels' lock, design description and patched testbench on
the patched copy. The second does the same for the 1.25 GHz grade, whose bench runs at its clocks, and its ECO levels;
coverage and mutants run once, since both grades share the RTL and the bench. The third runs, for each grade in turn,
synthesis, floorplan, scan swap and placement, the floorplan and scan check, equivalence of the placed netlist with
the RTL, and the early sign-off of the placed design in both modes. The fourth runs the compact derivative's lock and
design description, its synthesis, floorplan, scan swap and placement, its floorplan and scan check and its early
sign-off; its bench is the eco2 levels' and runs in the first lane. It took 12 minutes 10 seconds in the last trial
from a clean clone, with `.ci/run` and an empty `HOME` at commit 23c8d62, beside a whole sign-off of the compact
derivative on 8 threads; the trial before the fourth lane, alone on the machine, took 9 minutes 43 seconds. CI leaves
out, for both grades and the derivative, the clock tree, routing and the whole sign-off, and for the four ECO levels
their coverage, mutants, ECO stage and whole sign-off.

`GRADE=heron_dir` (the default), `heron_dir_1250`, `heron_dir_eco1`, `heron_dir_1250_eco1`, `heron_dir_eco2`,
`heron_dir_1250_eco2` or `heron_dir_compact` picks the level that a target builds, in `build/GRADE/`. An eco1 level
builds its grade first, and an eco2 level its eco1 level. The floorplans of the 1.25 GHz grade and of the compact
derivative take their pins from the 1.0 GHz grade's floorplan, which they build first if needed.

| Target | What it does |
|---|---|
| `make ci` | The checks above |
| `make signoff` | Rebuilds the seven levels to GDS and hand-off views, runs each level's whole sign-off, then the project's own scripts; `GRADE=` limits it to one level |
| `make synth`, `floorplan`, `scan`, `place`, `cts`, `route`, `eco`, `gds`, `views` | One stage each, redone when the content of its inputs changes; `eco` repairs timing on the extracted detailed routes |
| `make eco1-source`, `eco1-patch`, `eco1` | The patched copy, the patch logic's synthesis and the ECO stage of an eco1 level |
| `make eco2-source`, `eco2` | The eco2 copy (eco1's patches, then eco2's) and the metal-only ECO stage of an eco2 level |
| `make check-views` | Reads the hand-off views back and compares the timing models with the block, and the 1.25 GHz grade's abstract pin by pin with the 1.0 GHz grade's, and an ECO level's with its grade's |
| `make signoff-scripts` | Scan shift through every chain, four-state reset check, SLVT share, clock report, floorplan check, spare check and the withdrawn-macro check on the routed design, for an ECO level and the compact derivative the equivalence of its netlist with the patched RTL, for an ECO level the start-cell check, and for an eco2 level the patch proof |
| `make spare-check`, `make start-check`, `make final-check` | The spare check, an ECO level's start-cell check, and the floorplan and scan check, on the final database alone, building nothing |
| `make fault-edit FAULT_EDIT=tests/faults/X.tcl` | Edits the final database for a planted fault (the compact derivative's pin fault is `scripts/faults/line_pin_moved.tcl`) |
| `make path-classes` | Setup paths of a stage by class (`CLASS_STAGE`, `SLACK_MAX`) |
| `make unit-counter` | The saturating event counter's unit bench, at the top count (in CI) |
| `make unit-reset` | The register block's reset crossing bench: skew between the registers that take a reset's assertion, and the response edges of each reset case, on the RTL and both ECO copies (in CI) |
| `make patch-proof` | The eco2 patch netlist against its next-state functions, with Yosys (in CI) |
| `make band-budget` | Placed area by unit and band of a level's stage (`BUDGET_LEVEL`, `BUDGET_STAGE`) against the rows of this level's floorplan |
| `make power-parts`, `make drop-regions` | Power by part from sign-off's per-instance report (`POWER_BESIDE` adds levels), and the largest static drop of each rail by band |
| `make model` | The two protocol models, outside CI |
| `make picture` | The layout picture |
| `make spare-map` | The map of the spare groups in the specification |

The build needs these installed tools: the `signoff` command (the project's sign-off), the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD for pictures, Verilator,
Python 3 with the `klayout` module for the GDS merge, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`,
and `rumur` (Debian package) for `make model`. Every step reads a run-time copy of the ASAP7 platform under `build/kit`
from which `scripts/make_kit.sh` removes the withdrawn `fakeram_256x128`.

## Hand-off

`make views` writes to `build/LEVEL/views/`: the GDS, an abstract LEF, Liberty timing models at the slow and fast
corners (one corner a session), the netlist, SPEF, SDC and the list of spare cells, which on an eco2 level marks the
used spares and the groups no longer complete. The views of the six released levels describe the cell `heron_dir`
with the same outline and pins, so any of their abstracts can stand in the chip. The compact derivative's views
describe the same cell 23.76 um lower, with the line-data pins in place and the west, east and north pins moved, so
its abstract needs its own slot. The script that trims the kit is
`scripts/make_kit.sh`. The SRAM timing views are typical only, so every figure on a path through a macro is an
estimate. `doc/integration.rst` is the integrator's guide to both grades, their ECO levels and the compact derivative.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Testbench, port checks, SRAM and clock-gate simulation models, pending items |
| `model/` | Reference model and the protocol models (`model/murphi/`) |
| `constraints/` | SDC of the functional mode of each grade and of the shift mode |
| `designs/` | Design descriptions of the 1.25 GHz grade, the four ECO levels and the compact derivative (the 1.0 GHz grade's is `design.json`) |
| `eco/eco1/`, `eco/eco2/` | Each ECO's patches and its patch logic |
| `flow/` | Layout stages, one script each |
| `tools/` | Everything that names a tool: make include, synthesis script, hooks |
| `scripts/` | Kit copy, checks, GDS merge, picture, reports, the eco2 patch proof and the compact derivative's pin fault |
| `signoff/` | Sign-off configuration and locked limits of each grade |
| `doc/` | Specification, interface, integration guide, review table |
| `runs/` | Run table and the record of each run that decided something |
| `tests/` | Directed cases from the protocol models, seeded faults, scan and reset benches, unit benches of the event counter and the reset crossings |
