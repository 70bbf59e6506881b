# Heron-DIR

Heron-DIR is the memory-directory state updater for one DDR5 channel of a four-socket server processor. Each 64-byte
line on the DIMMs carries its directory field in 16 of its 64 metadata bits under a SEC-DED code. When a read returns,
the block corrects and decodes the field, computes the next directory state from the requester and opcode, sends the
line to the mesh and, if the field changed, holds the line until the channel scheduler accepts a full-line rewrite.
Home-agent snoops to a line whose rewrite is pending wait in linked lists until that write is granted. The block
takes one line per cycle (64 GB/s) at 1.0 GHz on ASAP7, flat, with 20 SRAM macros and about 46,000 synthesized cells.

![Routed layout](doc/images/layout.png)

The picture is the routed layout of the closure run below with wires hidden, drawn by `make picture` from the final
DEF (`PICTURE_DEF`, `PICTURE_RESOLUTION=0.2`): the metadata column and eight data slices of the line buffer across
the middle, the read-context macro north-west and the snoop-queue macro north-east.

## Targets and results

All figures come from one `make signoff SIGNOFF_ARGS=--record` run from a clean checkout of commit 529be2e (the
closure run, `runs/2026-12-23-closure.rst`), which gave **SIGNOFF PASS** (28 checks passed; frozen, antenna, rebuilt,
levels, faults and record not applicable) and then passed every project script in sequence on the same build, with no
step by hand. `runs/signoff.csv` holds that run's figures. Paths through the SRAM macros, power and IR drop rest on
the macros' typical-only timing and power views and are estimates.

| Target (specification) | Bound | Result |
|---|---|---|
| Core clock 1.0 GHz, SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | setup slack at least 0 | +66.1 ps at SS |
| Hold at SS and FF, 10 ps uncertainty | hold slack at least 0 | +5.0 ps at FF, +12.6 ps at SS |
| Fabric clock 500 MHz, 60 ps setup uncertainty | met in every corner | met (in the slack above) |
| Scan shift 100 MHz | setup and hold in shift mode | +458 ps setup at SS, +5.0 ps hold at FF |
| Port budgets (west 450 ps, north 400 ps, south 650 ps, AHB 1.0 ns) | from the mean clock arrival | met; port registers within 18 ps of the mean at SS (limit 50 ps on clk_core, 100 ps on clk_fab) |
| Clock tree | clock slew at most 60 ps | 24 ps; clk_core insertion 246 ps mean and skew 31 ps at SS, 152 ps and 23 ps at FF |
| Throughput | at least 1000 lines per 1000 cycles | 1000 |
| Read return to mesh response | at most 5 cycles | 4 |
| Write credit to write data | at most 5 cycles | 4 |
| Waiting line after a mesh stall | bounded in cycles (specification, Waiting lines) | 548 cycles at one return per cycle, 286 at 0.8 |
| Size | about 50,000 cells, at most 100,000 synthesized | 45,538 synthesized, 60,682 after layout with hold, clock and port buffers |
| SLVT share | at most 28% of cells | 0% (all LVT) |
| Outline | 1.6:1, 53% starting utilization, die 39,508 to 39,509 um2 | die 251.424 x 157.140 um (39,509 um2), core 247.968 x 154.980 um (1.600:1), 53.32% at the floorplan |
| Routing layers | signals M1 to M7, M8 and M9 for power | met; 0 router violations, 651,620 um of wire |
| Static IR drop, 1.5 mW per 256x64 macro and 1.0 mW per other | at most 3% per rail | 0.95% on VDD, 0.97% on VSS, at 114.9 mW |
| DRC and LVS | no class of error beyond a stock block's | pass |
| Withdrawn `fakeram_256x128` | none in netlist or GDS | none (`scripts/check_withdrawn.sh`) |
| Scan | 16 balanced core chains and one fabric chain, every chain shifts | 782 to 783 flops a core chain, 51 on the fabric chain; shift simulation passes |
| Reset | no control output unknown after reset | four-state check passes on RTL and routed netlist |
| Timing exceptions | each with a written reason | 15, covering 810 endpoints, listed in the specification |
| Testbench | bench, coverage, mutants, gate-level runs | pass; 12 runs, 2 mutant survivors of 30 (bar 26 caught), none with the tests added since |

## Status

RTL freeze is declared. After freeze an RTL change needs a reason from a report, a review or a failing test, written
in its commit message; the changes since are the CAM count widths and the waiting-line priority, both from the review
of the first layout (`doc/design_review.rst`). The outline is fixed at a core of 247.968 by 154.980 um and a die of
251.424 by 157.140 um, and the limits hold the die area.

Closed:

- The full RTL, self-checking testbench with its reference model, the two protocol models, constraints for both modes,
  and the flow from synthesis through routing, the repair stage on the extracted routes, GDS and hand-off views.
- One `make signoff` from a clean checkout passes the whole sign-off and every project script in sequence (scan shift,
  reset X check, SLVT share, clock report, floorplan and scan check, withdrawn-macro check).
- Hold keeps +5.0 ps at FF and +12.6 ps at SS after sign-off's extraction. The repair stage reads hold within 1.5 ps
  of sign-off (`runs/2026-12-23-hold-margin.rst`).
- A waiting line's wait is bounded in cycles, and the five protocol-model counterexamples are replayed at the ports
  (`+test=model_cases`).

Open, and weaknesses found:

- Two mutants survived the closure and release runs: bit 226 of bank 1's waiting-tag mask stuck at 1, and an index bit
  of the rewrite pick in `write_port`. Both are within the sign-off bar. Tests that catch them, and the same fault at
  every other tag and pick node, were added after the release (commit b21626e). The mutant check of a CI trial from a
  clean clone of that commit reported no survivor; no whole sign-off has run with them yet.
- The timing models ask up to 7.5 ps more setup or hold than the block at the compared points (14.1 ps in one hold
  at SS) on five inputs into load-enabled registers. This is pessimistic, its cause was not found, and
  `make check-views` fails on it.
- A waiting line cannot leave during a run of returns that all write its bank; the bound in the specification assumes
  returns that reach both banks, or the channel's average of 0.8 lines per cycle over the wait.
- Four checks of the replayed model cases were never seen failing on a seeded fault: the three order checks of the
  pending-and-draining case and the order of one line's answers in the skid case.
- The SRAM macros have typical-only timing and power views, so every figure on a macro path, the power and the IR drop
  are estimates.
- The reset pins are timed by a 1.0 ns maximum delay alone, with no port budget, which sign-off accepts.

## Release 1.0

Release 1.0 is commit 8f89fa2. One `make signoff SIGNOFF_ARGS=--release` from a clean checkout of it built the GDS and
every hand-off view and gave **SIGNOFF PASS** with the release bars (29 checks, the record check included), and the
project's scripts passed on the same build (`runs/2026-12-23-release-1.0.rst`, with the SHA-256 of each hand-off
file). Its figures equal the closure run's in the table above. What is signed off is the block as above, at the
specification's targets. What stays open is listed under Status: the two mutants (tests added after the release), the
timing models' extra setup and hold on five inputs, and the estimates that rest on typical-only SRAM views.

| Hand-off file | Made by |
|---|---|
| `heron_dir.gds` | `make gds`: `scripts/gds_merge.py` merges the kit's cell layouts into the routed DEF |
| `heron_dir.lef` | `make views`: abstract of the routed design, every used layer blocked |
| `heron_dir.slow.lib`, `heron_dir.fast.lib` | `make views`: timing model, one corner a session, output arcs derated by `scripts/derate_model.py` |
| `heron_dir.v`, `heron_dir.spef`, `heron_dir.sdc` | `make views`: routed netlist, extracted parasitics, constraints without driving cells |
| `scripts/make_kit.sh` | The script that removes `fakeram_256x128` from a copy of the kit |

`doc/integration.rst` is the integrator's guide, and `make check-views` reads the views back and compares the models
with the block.

## Building and testing

The test command is `make ci`. It runs the sign-off command on the lock, the design description, the testbench,
coverage and mutants, then synthesis, floorplan, scan swap and placement, the floorplan and scan check, equivalence of
the placed netlist with the RTL, and the early sign-off of the placed design in both modes. It takes about eight
minutes on 8 threads (9.5 minutes on 4 threads in the last trial from a clean clone).

| Target | What it does |
|---|---|
| `make ci` | The checks above |
| `make signoff` | Rebuilds everything to GDS and hand-off views, runs the whole sign-off, then the project's own scripts |
| `make synth`, `floorplan`, `scan`, `place`, `cts`, `route`, `eco`, `gds`, `views` | One stage each, redone when the content of its inputs changes; `eco` repairs timing on the extracted detailed routes |
| `make check-views` | Reads the hand-off views back and compares the timing models with the block (fails on the open item above) |
| `make signoff-scripts` | Scan shift through every chain, four-state reset check, SLVT share, clock report, floorplan check and the withdrawn-macro check on the routed design |
| `make model` | The two protocol models, outside CI |
| `make picture` | The layout picture |

The build needs these installed tools: the `signoff` command (the project's sign-off), the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD for pictures, Verilator,
Python 3 with the `klayout` module for the GDS merge, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`,
and `rumur` (Debian package) for `make model`. Every step reads a run-time copy of the ASAP7 platform under `build/kit`
from which `scripts/make_kit.sh` removes the withdrawn `fakeram_256x128`.

## Hand-off

`make views` writes to `build/heron_dir/views/`: the GDS, an abstract LEF, Liberty timing models at the slow and fast
corners (one corner a session), the netlist, SPEF and SDC. The script that trims the kit is `scripts/make_kit.sh`.
The SRAM timing views are typical only, so every figure on a path through a macro is an estimate.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Testbench, port checks, SRAM and clock-gate simulation models |
| `model/` | Reference model and the protocol models (`model/murphi/`) |
| `constraints/` | SDC of the functional and shift modes |
| `flow/` | Layout stages, one script each |
| `tools/` | Everything that names a tool: make include, synthesis script, hooks |
| `scripts/` | Kit copy, checks, GDS merge, picture |
| `signoff/` | Sign-off configuration, locked limits, pending items |
| `doc/` | Specification, interface, review table |
| `runs/` | Run table and the record of each run that decided something |
| `tests/` | Directed cases from the protocol models, scan and reset benches |
