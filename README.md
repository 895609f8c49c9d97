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

The picture shows the routed block of run route-q2-i: the SRAM stacks on
the west and east sides, each macro's pins facing south into its own
channel with its capture registers under the pins, and the logic in the
centre column.

## Status

Stepping A is signed off by `signoff run`: run route-q2-i gave **SIGNOFF
PASS** for `signoff/rmsc.toml`, with 29 checks passed and none open, and
`signoff run --release` passed on it (30 checks, its figures compared
with the record). The project's own checks passed (timing figures, floorplan and scan check, four-state check, scan flush, each with
its failure on a bad input), and the clock skew at the slow corner is
0.253 ns, inside the target of 0.30 ns.

Stepping B is signed off too: run b-q2-i, its ECO on route-q2-i's final
database, gave **SIGNOFF PASS** for `signoff/rmsc_b.toml`, with 30 checks
passed (frozen and the ECO's size goals among them), and `signoff run
--release` passed on it (31 checks, its figures compared with the
record). A stepping A cell that the transition repair resizes beyond its free space is now put back and its net buffered
(run b-q2-h had failed frozen placement on one such cell).

Both steppings come from one build folder that started empty. `make final`
ran in it three times as the flow's commits landed: synthesis to global
placement at commit 6fed8d7, scan stitching to routing at e492081, and the
ECO stage, fill and GDS at 77e5c73; each time make reused the stages whose
input hashes were unchanged, and every stage's inputs are those of the
release commit (the stamps in `build/rmsc/stamps` hold them). The
recorded sign-off runs, stepping B's stages and the project's own checks
are the targets of `make signoff`, started as parallel `make` calls and
`signoff run` commands at commit 0e1f118, which changes no input of the
flow. At commit a3bc8e1, which adds these records, `make` found every
stage of both steppings up to date in that folder (no stage's input hash
changed) and ran the hold-area and view checks' failure tests again. A
single `make signoff` from an empty folder at one commit has not been run.

Open points and known weaknesses, none of which fails a check:

- Every ECO session that routes also routes all 1,648 clock nets again,
  even for two changed cells (about 14 minutes each), because a detailed
  route on a database read from disk writes the clock nets it did not
  route with pieces missing; the router's fault behind this is not
  explained (*rmsc Specification*, section 12.3).
- In stepping B's fast functional session five stepping A cells (two of
  `u_raw4`, three decap cells) had changed place or orientation by the end
  of the repair although the legaliser reports moving only new cells; the
  session put them back, and what changed them was not found.
- The integration notes' figures on the AXI4-Lite handshake outputs'
  shortest clock-to-output were read on run route-q2-e and not again.
- The decap amount rests on an assumed droop, read buffers remain on the
  SRAM outputs, the trunk's double-width rule applies on Metal2 to Metal5,
  and the upper-layer clock trunk of the specification is not built.

Figures and runs: stepping A from run route-q2-i, stepping B from run
b-q2-i (its ECO on route-q2-i's final database). Figures marked (own) are
the project's `make timing-figures`; the others are sign-off's, recorded
in `runs/signoff.csv`.

| Target | Requirement | Stepping A (route-q2-i) | Stepping B (b-q2-i) |
|---|---|---|---|
| Setup, slow corner, 5% OCV | met at 103 MHz (9.708 ns) | +0.0886 ns | +0.0879 ns |
| Hold, both modes, every corner | met with 40 ps (A), 60 ps (B) | func +0.170 / +0.109 / +0.030 ns, shift +0.238 / +0.127 / +0.048 ns at slow / typical / fast | func +0.206 / +0.118 / +0.046 ns, shift +0.216 / +0.124 / +0.046 ns |
| Throughput | 206 Mpixel/s | 206.02 Mpixel/s (bench) | same RTL and netlist |
| Latency | at most 30 clocks | 27 clocks for every pair (bench) | same |
| Max transition | 1.2 ns (A), 0.8 ns (B) | electrical passes; 0 nets over 0.8 ns, worst 0.799 ns (own) | electrical passes at 0.8 ns |
| Clock-pin slew at typical | 150 ps (clocks check) | clocks passes, 16 of 16 | clocks passes, 16 of 16 |
| Clock skew, slow corner | 0.30 ns (project's target) | 0.253 ns (sign-off's figure; own clock report 0.253 ns, sinks 2.382 to 2.636 ns); 0.172 ns typical, 0.157 ns fast (own) | 0.252 ns (sign-off's figure); tree frozen |
| Outline | 3:2, 53% starting utilization | 2,596.80 x 1,731.24 um; 53.09% at the start, 57.52% routed | frozen |
| Global-route overflow | none | 0 at placement in every channel | frozen |
| DRC, LVS, antennas | clean, no waiver | clean | clean |
| Static IR drop per rail | 2% of the block's 3% | 0.126% | 0.126% |
| RTL against netlist | proved or matched | rtl passes, 7 of 7; 105 of 21,443 points rest on random runs | rtl passes, 7 of 7; equiv with A passes |
| ECO size, hold-buffer area | B: 4% of instances, 8% of cell area | - | 43 added, 0 resized, 0 moved: 0.083%; hold buffers 693.10 um2, 0.073% of cell area (own) |
| Cells | planned 31,000, corrected to 41,500 | 41,591 synthesised | - |
| Testbench, coverage, mutants | every run; 90% | 14 of 14; 99.8% lines; 26 of 30 and 19 of 20 | - |
| Stage figures against sign-off | within 20 ps at each corner | within 1 ps in both modes at every corner (own against sign-off) | - |
| SRAM read slack, slow corner | positive | +1.016 (`u_coef1`) to +2.047 ns (own) | - |

## Release

Release 1.0 is stepping A from run route-q2-i and stepping B from run
b-q2-i: SIGNOFF PASS of `signoff/rmsc.toml` and `signoff/rmsc_b.toml`,
both recorded in `runs/signoff.csv`, and `signoff run --release` passed on
both. The flow's inputs are those of commit 0e1f118; the commits after it
change records, documents and the file names of two failure tests'
reports (hold-area and view checks), which were run again on the release's
databases.

`make views` builds, for each stepping, the GDS, the LEF abstract,
Liberty models of the functional mode at the slow, typical and fast
corners (each written in a session with that corner alone), the netlist,
SPEF at each corner and the SDC of each mode (*rmsc Integration Notes*,
section 8). They were built for route-q2-i (A) and b-q2-i (B) and
checked against the full design: 227 of 227 port checks of each model
within 20 ps, the largest differences 9, 5 and 3 ps at the slow, typical
and fast corners (`make check-views`).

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
| `make -j2 signoff` | every stepping to GDS, each stepping's recorded `signoff run` (`make signoff-a`, `make signoff-b`, `make signoff-c`), and the project's own checks (timing figures, floorplan and scan check, four-state check, scan flush, hold-buffer area, view checks) |
| `make eco-b`, `make gds-b`, `make signoff-b` | stepping B's ECO on stepping A's final database, its GDS in `build/rmsc_b/final/`, and its sign-off |
| `make hold-area-b` | area of the hold buffers that stepping B adds, against 8% of the standard-cell area |
| `make views` | hand-off views of both steppings in `build/rmsc/views/` and `build/rmsc_b/views/`: GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode |
| `make check-views` | each Liberty model against the full design at its corner, within 20 ps |
| `make timing-figures` | slack, stepping B counts, worst paths, SRAM read paths and the clock tree for each mode and corner |
| `make pictures` | layout and congestion pictures of the routed block |
| `make power-sources` | the IR check's feed points (`signoff/rmsc.power.toml`) from the power grid |
| `python3 tests/gen_cases.py` | test frames and expected outputs in `tests/cases/` |
| `python3 model/accuracy.py` | model accuracy against a real-valued filter |

In run route-q2-i, on 8 threads, the flow from synthesis to routing took
about 75 minutes, the ECO stage about 79 minutes and fill with GDS about 2
minutes; stepping B's ECO, fill and GDS took 34 minutes, and each recorded
`signoff run` about 60 minutes, most of it in DRC, with both running side
by side. `build/` is created
on first use; it may be a link to a cache folder.

`make signoff` is meant to run as `make -j2 signoff`. Every openroad
session and every `signoff run` takes `THREADS` threads (8 by default, in
`flow/settings.mk`), so two jobs use about 16 threads, which suits a
machine of 15 or 16 cores. On a smaller machine, `THREADS` is lowered
(for example `make -j2 signoff THREADS=4`).
