# rmsc

rmsc is the RGBW guided-filter remosaic engine of an automotive low-light
image sensor (1920 x 1280, 60 frames/s), implemented in IHP SG13G2 at
103 MHz. It takes the 4x4 RGBW mosaic from the column readout at two 12-bit
pixels per clock, interpolates a full-resolution white plane, fits a gain
and offset per colour over an 8 x 8 pixel window around every quad corner,
and sends an RGGB Bayer mosaic and the white plane to the CSI-2 formatter at
two pixels per clock. It is one flat block of about 41,600 standard cells and
nine single-port SRAMs, with an AXI4-Lite register port, full scan and clock
gating. Stepping A is the sampling release; stepping B is a timing ECO on
A's routed database for 60 ps of hold uncertainty and 0.8 ns transitions.

![Routed block](runs/routed_layout.png)

The picture shows the routed block of run route-q2-h: the SRAM stacks on
the west and east sides, each macro's pins facing south into its own
channel with its capture registers under the pins, and the logic in the
centre column.

## Status

Stepping A is signed off by `signoff run`: run route-q2-h gave **SIGNOFF
PASS** for `signoff/rmsc.toml`, with 29 checks passed and none open, and
the project's own checks passed (timing figures, floorplan and scan check,
four-state check, scan flush, each with its failure on a bad input). Its
figures are recorded in `runs/signoff.csv`. Two things keep the closure
work open:

- The clock skew target of 0.30 ns at the slow corner is missed: 0.420 ns
  by sign-off's figure and 0.519 ns by the project's clock report. The
  SRAM clock pins of `u_raw0` and `u_raw1` arrive latest, driven over a
  long wire by the last buffer of a delay chain that the tree builder put
  in their branch. The clocks check passes.
- Run route-q2-h took route-q2-g's routed database (made from an empty
  build folder) through the corrected ECO stage and sign-off; one
  `make signoff` from an empty build folder at a single commit has not
  been run.

Stepping B is **not signed off**. Its ECO on route-q2-h's database (run
b-q2-h) passed 29 checks and failed one: frozen placement. One stepping
A cell, `u_qstat/fanout23541`, was resized for the 0.8 ns transition
limit and legalisation moved it by 0.48 um. The fix (put such a cell back
and buffer its net) is not yet made; the miss stands in `signoff/pending`.
Every other B figure is met: 52 cells added and 1 resized (0.102% of
stepping A's cells), hold buffers 840 um2 (0.088% of cell area), hold
with 60 ps in both modes at every corner.

Release 1.0 is not made. `signoff run --release` of `signoff/rmsc.toml`
passed on route-q2-h (30 checks, its figures compared with the record),
but stepping B's release run waits on the fix above.

The table gives the targets against the measured figures, with the run
and the commit of each. Stepping A's figures come from run route-q2-h:
RTL of commit 8fcbfa0, flow up to routing of commit 53c8e2c (run
route-q2-g, from an empty build folder), the ECO stage, fill and GDS of
commit 22c9d3e, and the recorded sign-off run at commit 941b1d5.
Stepping B's figures come from run b-q2-h: its ECO stage and sign-off at
commit 941b1d5 on route-q2-h's final database.

| Target | Requirement | Stepping A | Stepping B |
|---|---|---|---|
| Setup, slow corner, 5% OCV | met at 103 MHz (9.708 ns) | +0.080 ns (route-q2-h) | +0.081 ns (b-q2-h) |
| Hold, both modes, every corner | met with 40 ps (A), 60 ps (B) | func +0.170 / +0.098 / +0.038 ns, shift +0.228 / +0.124 / +0.043 ns at slow / typical / fast (route-q2-h) | func +0.177 / +0.104 / +0.042 ns, shift +0.226 / +0.122 / +0.050 ns (b-q2-h) |
| Throughput | 206 Mpixel/s | 206.02 Mpixel/s (route-q2-h bench) | same RTL and netlist |
| Latency | at most 30 clocks | 27 clocks for every pair (route-q2-h bench) | same |
| Max transition | 1.2 ns (A), 0.8 ns (B) | electrical passes; 0 nets over 0.8 ns, worst 0.799 ns (route-q2-h) | electrical passes at 0.8 ns (b-q2-h) |
| Clock-pin slew at typical | 150 ps (clocks check) | clocks passes, 16 of 16 (route-q2-h) | clocks passes, 16 of 16 (b-q2-h) |
| Clock skew, slow corner | 0.30 ns (project's target) | **missed**: 0.420 ns by sign-off's figure, 0.519 ns by the own clock report, both with the u_raw0 and u_raw1 SRAM clock pins latest (route-q2-h) | as A |
| Outline | 3:2, 53% starting utilization | 2,596.80 x 1,731.24 um; 53.09% at the start, 57.53% routed (route-q2-h) | frozen |
| Global-route overflow | none | 0 at placement in every channel (route-q2-g) | frozen |
| DRC, LVS, antennas | clean, no waiver | clean (route-q2-h) | clean (b-q2-h) |
| Static IR drop per rail | 2% of the block's 3% | 0.125% (route-q2-h) | 0.125% (b-q2-h) |
| RTL against netlist | proved or matched | rtl passes, 7 of 7; 105 of 21,443 points rest on random runs (route-q2-h) | rtl passes, 7 of 7; equiv with A passes (b-q2-h) |
| ECO size, hold-buffer area | B: 4% of instances, 8% of cell area | - | 52 added, 1 resized: 0.102%; 840 um2, 0.088% of cell area (b-q2-h); frozen placement fails on the resized cell |
| Cells | planned 31,000, corrected to 41,500 | 41,591 synthesised (route-q2-h) | - |
| Testbench, coverage, mutants | every run; 90% | 14 of 14; 99.8% lines; 26 of 30 and 19 of 20 (route-q2-h) | - |
| Stage figures against sign-off | within 20 ps at each corner | within 1 ps in both modes at every corner (route-q2-h) | - |

## Release

Release 1.0 needs SIGNOFF PASS of `signoff/rmsc.toml` and
`signoff/rmsc_b.toml` from one clean build, and `signoff run --release` on
both. Stepping A's part is reached (route-q2-h); stepping B's is not
(see Status). `make views` builds, for each stepping, the GDS,
the LEF abstract, Liberty models at the slow, typical and fast corners,
the netlist, SPEF at each corner and the SDC of each mode (*rmsc
Integration Notes*, section 8). They were built for route-q2-h (A) and
b-q2-h (B) and checked against the full design within 20 ps
(`make check-views`: 227 of 227 port checks of each model).

## Documents

The documents in `doc/` are *rmsc Specification* (function, arithmetic,
stream timing, errors, clocks and resets, memories, units, size, floorplan,
timing budget and RTL freeze), *rmsc Interface* (ports, registers,
AXI4-Lite protocol and reset behaviour), *rmsc Integration Notes*
(placement, pin order, clocks, input rules, port budgets, power, test and
hand-off views) and *rmsc Design Review* (the review findings and their
cover). *rmsc Runs* in `runs/` holds the table of runs and their records,
the recorded sign-off figures (`runs/signoff.csv`) and report excerpts.

## Tools

The project needs these tools on the PATH: `signoff` (the sign-off
command), `yosys` (with `read_slang`), `openroad`, `sta`, `verilator`,
`iverilog`, `klayout` and `python3`, and the IHP SG13G2 kit in
`$PDK_ROOT` (default `/opt/pdk`). `.ci/run` installs `make` and `rsync`
from Debian where they are missing.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's unit tests and the vector check, the unit benches of
the register file and the solver lanes, a four-state Icarus simulation in
which no control output may be unknown after reset (and which must fail
when the block is never reset), `signoff run` for the lock, design,
bench, coverage and mutants, the flow through global placement and scan
stitching with its floorplan and scan check (and that check's own failure
on a rotated macro), a flush of every scan chain of the stitched netlist in
Icarus (and its failure on a chain broken at one flip-flop), and
`signoff run --early` on the placed database.
It took about 8 minutes from a clean checkout on 8 threads.

Other targets:

| Command | Result |
|---|---|
| `make synth DIV_QBITS=N` | synthesis and cells per unit (N = 2, 3, 4) |
| `make place` | placed database `build/rmsc/placed.odb` with its reports |
| `make early` | `signoff run --early` on the placed database |
| `make final` | clock tree, hold repair by mode and corner, routing, the ECO stage on extracted parasitics, fill and GDS in `build/rmsc/final/` |
| `make signoff` | both steppings to GDS, the recorded `signoff run` of `signoff/rmsc.toml` and `signoff/rmsc_b.toml`, and the project's own checks (timing figures, floorplan and scan check, four-state check, scan flush, hold-buffer area, view checks); stepping B's sign-off fails today on frozen placement (see Status) |
| `make eco-b`, `make gds-b`, `make signoff-b` | stepping B's ECO on stepping A's final database, its GDS in `build/rmsc_b/final/`, and its sign-off |
| `make hold-area-b` | area of the hold buffers that stepping B adds, against 8% of the standard-cell area |
| `make views` | hand-off views of both steppings in `build/rmsc/views/` and `build/rmsc_b/views/`: GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode |
| `make check-views` | each Liberty model against the full design at its corner, within 20 ps |
| `make timing-figures` | slack, stepping B counts, worst paths, SRAM read paths and the clock tree for each mode and corner |
| `make pictures` | layout and congestion pictures of the routed block |
| `make power-sources` | the IR check's feed points (`signoff/rmsc.power.toml`) from the power grid |
| `python3 tests/gen_cases.py` | test frames and expected outputs in `tests/cases/` |
| `python3 model/accuracy.py` | model accuracy against a real-valued filter |

Counted stage by stage over runs route-q2-g and route-q2-h, next to other
runs, the flow from synthesis to routing took about 75 minutes on 8
threads, the ECO stage about 75 minutes and fill with GDS about 4
minutes; the recorded `signoff run` took about 65 minutes, 45 of them in
DRC.
Over the earlier runs route-q2-d and route-q2-e, the flow from
synthesis to routing took about 60 minutes on 8 threads, the ECO stage 29
minutes and fill with GDS 4 minutes; the whole `signoff run` took
39 minutes on 12 cores. `build/` is created
on first use; it may be a link to a cache folder.
