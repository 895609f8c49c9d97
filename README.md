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

The picture shows the routed block of stepping A from build rel15: the
SRAM stacks on the west and east sides, each macro's pins facing south
into its own channel with its capture registers under the pins, and the
logic in the centre column.

## Status

Commit 0453b21 mends two defects of the RTL, found in every stepping: the
discard after an error ended 6 clocks short of 6 line periods, and a reset
assertion could reach the load enables and data of the registers that the
other clock domain reads. Commit 69e76bb mends a defect of that mend: in
the two register-clock edges after an assertion of `axil_rst_n`, a write
that the port refused still reached a frame or cleared STATUS. The
register file now gates its STATUS clear and its ready to the core with
the register reset synchroniser's output sampled at each edge (*rmsc
Specification*, sections 5 and 11). Each mend has a test in CI that fails
on the RTL before it (`make test-unit-regs` for the last).

Build rel15 (*Record: Release 1.2 Build (rel15)*) is steppings A and B of
the RTL of commit 69e76bb, by the flow of commit ebf0749, in one build
folder that started empty, at 12 threads for stepping A's stages and 8
for stepping B's ECO. Two flow changes came from its stops: no buffer
removal in the setup repair on the global routes (4e8a803, after
GRT-0228), and buffers on SRAM input nets over 0.50 ns of slew in the
slow ECO sessions (ebf0749, after an electrical failure at 0.6195 ns
against the SRAMs' 0.5952 ns).

- Stepping A (rel15): **SIGNOFF PASS**, 29 checks, recorded in `runs/signoff.csv`: setup +0.1134 ns, hold +0.0263 ns, power 63.79 mW, IR drop 0.091%, die 4.496e+06 um2 in the frozen outline, worst register clock-pin slew 87.12 ps at typical, DRC clean.
- Stepping B (rel15): **SIGNOFF PASS**, 30 checks, with stepping B's locked limits (60 ps of hold uncertainty on every clock, 0.8 ns transitions), recorded in `runs/signoff.csv`: setup +0.0962 ns, hold +0.0394 ns, worst core transition 0.7983 ns, frozen 7 of 7 against A, ECO cells 0.135%, hold buffers 0.120% of the cell area.
- `signoff run --release` has not been run on rel15.
- Stepping C: not signed off, and not built from the RTL of commit
  0453b21 or 69e76bb to a final database. In rel14 its routing stage
  ended with no router violation, and its first ECO session and clock
  session ran; the later sessions had not run, so C has no final database.

Release 1.1 (build rel12, commit d6e9259) is the last release of
steppings A and B that passed `signoff run --release` (*Record: Release
1.1 Build (rel12)*). It implements the RTL before commit 0453b21, with
the defects above, and its B figures were measured at 60 ps and 0.8 ns
only because B's constraints set them, while its sign-off read stepping
A's limits.

Stepping C's figures below are run c-2's (from route-q2-i's stitched
database through GDS, *Record: Stepping C*) unless a build or trial is
named. c-2's workload power is 50.46 mW by the project's breakdown
(sign-off: 50.71 mW) against the goal of 54.5 mW (stepping A: 63.94 mW),
with the clock tree down from 20.46 to 7.35 mW, and its port registers'
mean insertion delay is within 0.024 ns of stepping A's. It misses
sign-off's electrical check (four SRAM data inputs over the SRAMs'
0.595 ns slew limit), the 0.30 ns skew target, the 30 ps port-arc target
and the 120 ps clock-pin slew target. The flow now buffers SRAM input
nets by their extracted slew (14 nets in the first ECO session of rel14),
and a clock session after the first ECO session balances the tree again
on the extraction: on rel12's routed database (trial ct-4, the flow of
commit 2f40b25) it gave 0.272 ns of skew, a port registers' mean of
2.471 ns and a worst clock-pin slew of 0.096 ns at typical, against
0.373 ns and 0.144 ns after rel12's first session. Neither has reached a
final database of C. These misses stand in `signoff/pending`.

Open points and known weaknesses:

- Stepping C's last ECO session has not finished in any build: its
  antenna repair changes the wires of clock nets that the session holds
  fixed. Commits 91c2926, d3ea19b and d6e9259 route such nets again and
  stop the session if a clock net is left open; no build has reached
  that session since.
- Stepping C's skew (0.272 ns) and clock-pin slew (0.096 ns) met their
  targets in trial ct-4 after the clock session only; the four sessions
  after it, which repair hold, setup and antennas, have not been run on
  that database.
- Stepping C's port arcs differ from A's by more than 30 ps on most
  ports (c-2): C's tree of ``sg13g2_buf_2`` to ``sg13g2_buf_8`` scales
  with the corner otherwise than A's ``sg13g2_buf_16`` tree (about 70 ps
  at fast), and the pixel inputs carry hold delay for 60 ps of
  uncertainty. Neither is mended in the flow.
- The detailed router drops the non-default rule of the clock trunk's
  wires when it reads a routed database and then writes some trunk nets
  with segments missing. Steppings A and B route every clock net again in
  each ECO session; stepping C holds the clock wires it keeps FIXED
  instead (*rmsc Specification*, section 12.3).
- Stepping A's skew of ``clk`` at the slow corner is 0.285 ns in rel15
  (own clock report; sign-off 0.283 ns), 15 ps inside the project's
  0.30 ns target.
- The clock pins of ``u_raw0`` and ``u_raw2`` read 0.294 and 0.250 ns of
  slew at the typical corner in rel15, each about 300 um from an
  ``sg13g2_buf_16`` of the tree builder. Sign-off's clocks check reads
  register and clock-gate pins only, and its electrical check holds these
  pins to the SRAMs' own Liberty limits. The flow puts no buffer beside
  them (commit fc36d0e).
- The flip-flop that gates the register file's STATUS clear and its
  ready to the core samples an asynchronous assertion of `axil_rst_n`.
  If it goes metastable, it has one `clk` period, less the gate and the
  shadow-load enable path, to settle before the core's next edge; the
  four-state simulation settles it by hand to 0 and to 1.
- Stepping A's own timing figures agree with sign-off's within 8 ps in
  rel15 (1 ps in rel14); the cause of the larger difference was not
  looked into.
- The decap amount rests on an assumed droop, and read buffers remain on
  the SRAM outputs (their 466 cells take under 0.1 mW).

Figures and runs: steppings A and B from build rel15 (the RTL of commit
69e76bb, the flow of commit ebf0749); stepping C from run c-2 unless a
build or trial is named.
Figures marked (own) are the project's checks (`make timing-figures` for
A, `make hold-area-b` for B, `make check-clock-c`, `make
compare-models-c`, `make power-breakdown` and the ECO stage's slew report
for C); the others are sign-off's, recorded in `runs/signoff.csv`.

| Target | Requirement | Stepping A (rel15) | Stepping B (rel15) | Stepping C (c-2; builds and trials where named) |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks, with B's locked limits | c-2: FAIL: electrical; 29 checks passed. rel11, rel12: no final database |
| Setup, slow corner, 5% OCV | met at 103 MHz (9.708 ns) | +0.1134 ns (sign-off); +0.117 ns (own) | +0.0962 ns | +0.0381 ns (c-2) |
| Hold, both modes, every corner | met with 40 ps (A), 60 ps (B, C) | func +0.146 / +0.085 / +0.026 ns, shift +0.224 / +0.105 / +0.050 ns at slow / typical / fast (sign-off); own within 8 ps | func +0.223 / +0.110 / +0.039 ns, shift +0.226 / +0.110 / +0.046 ns, at 60 ps | func +0.189 / +0.113 / +0.052 ns, shift +0.189 / +0.113 / +0.052 ns (c-2) |
| Throughput | 206 Mpixel/s | 206.02 Mpixel/s (bench) | 206.02 Mpixel/s (bench) | 206.02 Mpixel/s (bench, c-2) |
| Latency | at most 30 clocks | 27 clocks for every pair (bench) | 27 clocks (bench) | 27 clocks (bench, c-2) |
| Max transition | 1.2 ns (A), 0.8 ns (B, C) | electrical passes; 0 nets over 0.8 ns at slow (own); SRAM inputs worst 0.477 ns against 0.595 ns | electrical passes at 0.8 ns, worst 0.7983 ns | electrical fails (c-2): four SRAM data inputs over the macros' 0.595 ns limit, worst 0.731 ns |
| Clock-pin slew at typical | 150 ps (clocks check); C: 120 ps after the clock session | clocks passes: 87.12 ps worst (u_linebuf/capture_enable[3]), 0 of 6296 pins over; SRAM clock pins u_raw0, u_raw2 0.294, 0.250 ns (own, not read by the check) | 87.12 ps; A's tree, frozen | clocks passes, 16 of 16 (c-2); 3 pins over 120 ps, worst 0.134 ns (c-2, own); after the first ECO session 2 pins, worst 0.144 ns (rel11, rel12, own); after the clock session none, worst 0.096 ns (trial ct-4, own) |
| Clock skew, slow corner | 0.30 ns (project's target) | 0.283 ns (sign-off); 0.285 ns (own clock report, sinks 2.174 to 2.458 ns); 0.165 ns typical, 0.123 ns fast (own) | 0.289 ns (sign-off); tree frozen | 0.423 ns (c-2, sign-off's and own); run c-3 0.367 ns after its third ECO session; rel12 0.373 ns after the first ECO session; trial ct-4 0.272 ns after the clock session (own) |
| Insertion delay at the port registers, slow | C: within 0.10 ns of A's | 2.317 ns (sign-off's mean clock arrival) | tree frozen | 2.446 ns, 0.024 ns from A's route-q2-i figure (c-2, own); 2.467 ns after rel12's first ECO session and 2.471 ns after trial ct-4's clock session (own) |
| Port arcs of the timing models | C: within 30 ps of A's | - | - | 388, 434 and 495 of 508 arcs over 30 ps at slow, typical and fast (c-2, own) |
| Workload power, typical corner | C: at most 54.5 mW | 63.79 mW | 63.82 mW | 50.71 mW (50.46 mW by class, own: tree 7.35) (c-2) |
| Outline | 3:2, 53% starting utilization; C: A's | 2,596.80 x 1,731.24 um, the frozen outline (die 4.496e+06 um2, goals passes); 53.12% at the start, 57.48% routed | frozen passes, 7 of 7 | frozen against A (frozen passes, 5 of 5); 56.05% routed (c-2) |
| Global-route overflow | none | 0 (routing passes) | frozen | 0 (A's placement stage) |
| DRC, LVS, antennas | clean, no waiver | DRC pass (0 violations), LVS and antennas pass | DRC pass (0 violations), LVS and antennas pass | clean (c-2) |
| Static IR drop per rail | 2% of the block's 3% | 0.091% (ir passes) | 0.091% | 0.096% (c-2) |
| RTL against netlist | proved or matched | rtl passes, 7 of 7; equiv passes | equiv with A passes | rtl passes, 7 of 7; equiv passes (c-2) |
| ECO size, hold-buffer area | B: 4% of instances, 8% of cell area | - | 70 added, 0.135%; hold buffers 1,143.07 um2, 0.120% (own) | - |
| Cells | planned 31,000, corrected to 41,500 | 41,546 synthesised | - | route-q2-i's synthesis, RTL before commit 0453b21 (c-2) |
| Testbench, coverage, mutants | every run; 90% | 14 of 14; 99.8% lines, 98.1% branches; 86.7% and 95.0% of mutants | bench 14 of 14, coverage and mutants pass | bench 14 of 14, coverage and mutants pass (c-2) |
| Stage figures against sign-off | within 20 ps at each corner | setup and hold of make timing-figures within 8 ps of sign-off's at each corner | - | not compared |
| SRAM read slack, slow corner | positive | +1.077 (`u_coef1`) to +2.209 ns (own) | - | setup passes (sign-off) |

## Release

Release 1.1 is steppings A and B from build rel12; stepping C is not part of it, since it is not signed off. Build rel15's steppings A and B are signed off with `--record` and their views are built, but `signoff run --release` has not been run on them, so they are not yet a release.

`make views` builds, for each stepping, the GDS, the LEF abstract,
Liberty models of the functional mode at the slow, typical and fast
corners (each written in a session with that corner alone, from that
corner's parasitics), the netlist, SPEF at each corner and the SDC of
each mode (*rmsc Integration Notes*, section 8). `make check-views`
compares each model with the full design at its corner within 20 ps.
The release 1.0 models had been written from the nominal parasitics;
against the design with sign-off's corner parasitics the slow one missed
20 ps on 218 checks.

The views of the three steppings:

| Stepping | Folder | Source | State |
|---|---|---|---|
| A | `build/rmsc/views/` | `make views` | built in rel15; 227 of 227 checks of each model within 20 ps (`make check-views`), largest 11, 7 and 5 ps at slow, typical and fast |
| B | `build/rmsc_b/views/` | `make views-b` | built in rel15; 227 of 227 checks of each model within 20 ps, largest 11, 7 and 5 ps |
| C | `build/rmsc_c/views/` | `make views-c` | not built by rel11 to rel14; c-2's slow model misses 20 ps on 8 of 227 checks, and its port arcs are not within 30 ps of A's |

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
the register file, the input unit (discard after an error) and the solver
lanes, the register file's bench once more with the reset gate of its
STATUS clear and shadow-load enable taken out (it must fail on the writes
that a register reset refuses), a four-state Icarus simulation in which no control output may be
unknown after reset (and which must fail when the block is never reset), a
four-state simulation of the synthesised netlist with each reset pin
unknown across the edge that loads a register read by the other clock
domain, with the flip-flop that samples the register reset there settled
to 1 and to 0 in turn (and its failure one edge later and on a netlist with the load path
put back on the asynchronous reset), `signoff run` for the lock, design,
bench, coverage and mutants, the flow through global placement and scan
stitching with its floorplan and scan check (and that check's own failure
on a rotated macro), a flush of every scan chain of the stitched netlist in
Icarus (and its failure on a chain broken at one flip-flop), and
`signoff run --early` on the placed database.
It took about 10 minutes from a clean checkout on 8 threads.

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
