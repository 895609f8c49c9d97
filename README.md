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
A's routed database for 60 ps of hold uncertainty and 0.8 ns transitions;
stepping C is a full-layer revision of A for 15% less workload power, at
stepping B's margins, that drops into A's place on the chip.

![Routed block](runs/routed_layout.png)

The picture shows the routed block of run route-q2-i: the SRAM stacks on
the west and east sides, each macro's pins facing south into its own
channel with its capture registers under the pins, and the logic in the
centre column.

## Status

Release 1.0 is signed off: stepping A by run route-q2-i and stepping B by
run b-q2-i each gave **SIGNOFF PASS** (`signoff/rmsc.toml`, 29 checks;
`signoff/rmsc_b.toml`, 30 checks) and passed `signoff run --release`
(*Record: Release 1.0*).

Release 1.1 adds stepping C and is not signed off. Its flow differs from
1.0 in ways that change the databases of steppings A and B, so neither
has been rebuilt or signed off again at this commit:

- Global placement made five tie cells in an order set by memory
  addresses, so two builds of one commit differed from detailed routing
  on; it now repeats (*Record: Corrections to Release 1.0*, section 3).
- Stepping B's ECO locks stepping A's cells during the hold repair, which
  had let the placer move five of them (section 1 of that record).
- The hand-off timing models are written from each corner's parasitics
  (the slow and fast models had been written from the nominal ones).

Stepping C was built by run c-2 from route-q2-i's stitched database
through GDS. Its workload power is 50.46 mW by the project's breakdown
(sign-off's per-instance table: 50.71 mW) against the goal of 54.5 mW
(stepping A: 63.94 mW), with the clock tree down from 20.47 to 7.35 mW,
and the port registers' mean insertion delay is within 0.024 ns of
stepping A's. c-2 is not signed off: sign-off's electrical check failed
on four SRAM data inputs, the skew is 0.423 ns against 0.30 ns, the
timing models' port arcs are not within 30 ps of A's, and three clock
pins exceed 120 ps of slew at typical (*Record: Stepping C*). The flow
now repairs transitions after the power recovery, keeps the port
buffers, port registers and A's forwarded-clock driver, and sizes the
leaves to a lower load limit; run c-3 repeated the ECO stage with all
but the last of these and had not finished at this commit. The skew, the arcs'
change with the corner and the pixel inputs' hold delay are not mended.
These misses stand in `signoff/pending`.

A single `make -j2 signoff` of all three steppings from an empty build
folder at one commit has not been run.

Open points and known weaknesses:

- The detailed router drops the non-default rule of the clock trunk's
  wires when it reads a routed database and then writes some trunk nets
  with segments missing. Steppings A and B route every clock net again in
  each ECO session; stepping C holds the clock wires it keeps FIXED
  instead. In run c-3 that kept the clock unchanged from session to
  session (skew 0.367 ns after the first and third sessions, against
  0.423 ns for c-2), but one session's detailed route needed 25
  iterations to clear its last 40 violations, and no signed-off run has
  used it (*rmsc Specification*, section 12.3).
- Stepping C's skew misses 0.30 ns: the first ECO session's balancing
  works on the estimate of the nets it changes, and the late line-buffer
  capture branches sit in subtrees whose own spread keeps their chain
  buffers in place.
- The decap amount rests on an assumed droop, and read buffers remain on
  the SRAM outputs (their 466 cells take under 0.1 mW).

Figures and runs: stepping A from run route-q2-i, stepping B from run
b-q2-i (its ECO on route-q2-i's final database), stepping C from run c-2
(from route-q2-i's stitched database). Figures marked (own) are the
project's checks (`make timing-figures` for A and B, `make check-clock-c`,
`make compare-models-c`, `make power-breakdown` and the ECO stage's slew
report for C); the others are sign-off's, recorded in `runs/signoff.csv`.

| Target | Requirement | Stepping A (route-q2-i) | Stepping B (b-q2-i) | Stepping C (c-2) |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 29 checks | PASS, 30 checks | FAIL: electrical; 29 checks passed |
| Setup, slow corner, 5% OCV | met at 103 MHz (9.708 ns) | +0.0886 ns | +0.0879 ns | +0.0381 ns |
| Hold, both modes, every corner | met with 40 ps (A), 60 ps (B, C) | func +0.170 / +0.109 / +0.030 ns, shift +0.238 / +0.127 / +0.048 ns at slow / typical / fast | func +0.206 / +0.118 / +0.046 ns, shift +0.216 / +0.124 / +0.046 ns | func +0.189 / +0.113 / +0.052 ns, shift +0.189 / +0.113 / +0.052 ns |
| Throughput | 206 Mpixel/s | 206.02 Mpixel/s (bench) | same RTL and netlist | 206.02 Mpixel/s (bench) |
| Latency | at most 30 clocks | 27 clocks for every pair (bench) | same | 27 clocks (bench) |
| Max transition | 1.2 ns (A), 0.8 ns (B, C) | electrical passes; 0 nets over 0.8 ns, worst 0.799 ns (own) | electrical passes at 0.8 ns | electrical fails: four SRAM data inputs over the macros' 0.595 ns limit, worst 0.731 ns |
| Clock-pin slew at typical | 150 ps (clocks check); C: 120 ps after the first ECO session | clocks passes, 16 of 16 | clocks passes, 16 of 16 | clocks passes, 16 of 16; 3 pins over 120 ps, worst 0.134 ns (own) |
| Clock skew, slow corner | 0.30 ns (project's target) | 0.253 ns (sign-off's figure; own clock report 0.253 ns, sinks 2.382 to 2.636 ns); 0.172 ns typical, 0.157 ns fast (own) | 0.252 ns (sign-off's figure); tree frozen | 0.423 ns (sign-off's and own, sinks 2.365 to 2.788 ns); run c-3 0.367 ns after its third ECO session (own) |
| Insertion delay at the port registers, slow | C: within 0.10 ns of A's | 2.470 ns (own) | tree frozen | 2.446 ns, 0.024 ns from A's (own) |
| Port arcs of the timing models | C: within 30 ps of A's | - | - | 388, 434 and 495 of 508 arcs over 30 ps at slow, typical and fast (own) |
| Workload power, typical corner | C: at most 54.5 mW | 64.20 mW (63.94 mW by class, own: tree 20.47) | not measured | 50.71 mW (50.46 mW by class, own: tree 7.35) |
| Outline | 3:2, 53% starting utilization; C: A's | 2,596.80 x 1,731.24 um; 53.09% at the start, 57.52% routed | frozen | frozen against A (frozen passes, 5 of 5); 56.05% routed |
| Global-route overflow | none | 0 at placement in every channel | frozen | 0 at placement (A's placement) |
| DRC, LVS, antennas | clean, no waiver | clean | clean | clean |
| Static IR drop per rail | 2% of the block's 3% | 0.126% | 0.126% | 0.096% |
| RTL against netlist | proved or matched | rtl passes, 7 of 7; 105 of 21,443 points rest on random runs | rtl passes, 7 of 7; equiv with A passes | rtl passes, 7 of 7; equiv passes |
| ECO size, hold-buffer area | B: 4% of instances, 8% of cell area | - | 43 added, 0 resized, 0 moved: 0.083%; hold buffers 693.10 um2, 0.073% of cell area (own) | - |
| Cells | planned 31,000, corrected to 41,500 | 41,591 synthesised | - | same synthesis |
| Testbench, coverage, mutants | every run; 90% | 14 of 14; 99.8% lines; 26 of 30 and 19 of 20 | - | bench 14 of 14, coverage and mutants pass |
| Stage figures against sign-off | within 20 ps at each corner | within 1 ps in both modes at every corner (own against sign-off) | - | not compared |
| SRAM read slack, slow corner | positive | +1.016 (`u_coef1`) to +2.047 ns (own) | - | setup passes (sign-off) |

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
corners (each written in a session with that corner alone, from that
corner's parasitics), the netlist, SPEF at each corner and the SDC of
each mode (*rmsc Integration Notes*, section 8). Re-written on the
release databases of route-q2-i (A) and b-q2-i (B), every model agrees
with the full design on 227 of 227 port checks within 20 ps, the largest
differences 9, 5 and 3 ps at the slow, typical and fast corners (`make
check-views`); the release's own models had been written from the
nominal parasitics, and against the design with sign-off's corner
parasitics the slow one missed 20 ps on 218 checks.

Release 1.1 is to hold the views of all three steppings:

| Stepping | Folder | Source | State |
|---|---|---|---|
| A | `build/rmsc/views/` | `make views` | to be built by the release's single run |
| B | `build/rmsc_b/views/` | `make views-b` | to be built by the release's single run |
| C | `build/rmsc_c/views/` | `make views-c` | built for run c-2; its slow model misses 20 ps on 8 of 227 checks, and its port arcs are not within 30 ps of A's |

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
| `make -j3 -k signoff` | every stepping to GDS, each stepping's recorded `signoff run` (`make signoff-a`, `make signoff-b`, `make signoff-c`), and the project's own checks (timing figures, floorplan and scan check, four-state check, scan flush, hold-buffer area, view checks) |
| `make -j2 release` | `signoff run --release` of each stepping, after `make signoff`, in `build/signoff-release/` |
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

`make signoff` is meant to run as `make -j3 -k signoff`. Every openroad
session and every `signoff run` takes `THREADS` threads (8 by default, in
`flow/settings.mk`). Stepping C's stages run beside stepping A's from
global placement on, and once A's final database exists, A's sign-off,
B's ECO and C's last stages want to run at once: at `-j2` they queue
behind each other, which adds about an hour. Three jobs of 8 threads ask
for more than 15 or 16 cores at those times, which slows them but does not
change their results, since each job's thread count is fixed. `-k` lets
the other steppings finish when one stepping's target fails. On a smaller
machine, `THREADS` is lowered (for example `make -j3 -k signoff
THREADS=4`). `make -j2 release` then runs `signoff run --release` for
each stepping in `build/signoff-release/`: a release run compares its
figures with the recorded run's in `runs/signoff.csv`, so it cannot
record itself, and an open item fails it.
Stepping C's own checks of its targets (`make checks-c`) are not
prerequisites of its sign-off run, so that a missed target still leaves
sign-off's verdict to be read; `make signoff` needs both.
