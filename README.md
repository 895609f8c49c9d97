# rmsc

rmsc is the RGBW guided-filter remosaic engine of an automotive low-light
image sensor (1920 x 1280, 60 frames/s), implemented in IHP SG13G2 at
103 MHz. It takes the 4x4 RGBW mosaic from the column readout at two 12-bit
pixels per clock, interpolates a full-resolution white plane, fits a gain
and offset per colour over an 8 x 8 pixel window around every quad corner,
and sends an RGGB Bayer mosaic and the white plane to the CSI-2 formatter at
two pixels per clock. It is one flat block of about 41,500 standard cells and
nine single-port SRAMs, with an AXI4-Lite register port, full scan and clock
gating.

![Routed block](runs/routed_layout.png)

The picture shows the routed block of run route-q2-e: the SRAM stacks on
the west and east sides, each macro's pins facing south into its own
channel, and the logic in the centre column.

## Status

The block is **not signed off**. The last whole `signoff run` (run
route-q2-e, recorded in `runs/signoff.csv`) passed 26 checks, among them
bench, gate simulation of both netlists, equivalence, electrical, antenna,
power, IR, DRC and LVS, and left three open, each under its row in
`signoff/pending`: slack (setup -0.182 ns on one endpoint at the slow
corner, and shift-mode hold -0.102 ns on one scan input path), clocks
(clock-pin slew of 250 ps at the typical corner on 7 of 6,215 pins) and rtl
(registers of the RTL that the check cannot pair with the netlist's). The
figures below come from the RTL of commit 8fcbfa0 and the flow of commit
02ed4a9, from the runs named (*rmsc Runs*).

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Setup, slow corner, 5% OCV | met at 103 MHz (9.708 ns) | -0.182 ns on 1 of 13,008 endpoints (a `u_qstat` product bit); typical +3.53 ns | route-q2-e |
| Hold, 40 ps uncertainty | met in both modes at every corner | func: +0.153 / +0.104 / +0.049 ns (slow / typical / fast); shift: -0.102 ns on 1 endpoint (`scan_in[0]`) | route-q2-e |
| Throughput | 206 Mpixel/s | 206.02 Mpixel/s | route-q2-e, bench workload |
| Latency | at most 30 clocks | 27 clocks, the same for every pair | route-q2-e, bench workload |
| Max transition, core nets | 1.2 ns (A), repaired to 1.0 ns in the flow | electrical passes; no net over 0.8 ns at any corner | route-q2-e |
| Clock-pin slew | 150 ps at the typical corner | 250 ps on 7 of 6,215 pins | route-q2-e |
| Outline | 3:2, 53% starting utilization | 2,596.80 x 1,731.24 um die; 52.99% at the start, 57.52% routed (utilization script) | route-q2-e |
| Global-route overflow | none | 0 in the route stage; 22 in the `u_raw1` channel at the placement estimate | route-q2-d |
| Cells | planned 31,000 (corrected to 41,500) | 41,595 synthesised; 52,074 placed after repair, 79 antenna diodes | route-q2-e |
| Power, typical corner, workload | (none stated) | 64.62 mW | route-q2-e |
| Static IR drop per rail | 2% of the block's 3% | VDD 1.54 mV, VSS 1.56 mV (0.13% each), fed at 541 TopMetal2 crossings | route-q2-e |
| DRC, LVS | clean, no waiver | clean (0 violations); LVS passes (SRAMs as the kit's black boxes) | route-q2-e |
| Antennas, routing | clean | antenna passes; 0 router violations | route-q2-e |
| Gate simulation | passes on both netlists | 22 of 22 items | route-q2-e |
| Testbench, coverage, mutants | every run; 90%; 26 of 30 and 14 of 20 | 14 of 14; 99.8% of lines, 98.4% of branches; 26 of 30 and 19 of 20 | route-q2-e |
| Stepping B: nets over 0.8 ns | counted at each corner | 0 at every corner | route-q2-e, timing figures |
| Stepping B: hold under 60 ps | counted at each corner | func 0 / 0 / 26, shift 1 / 1 / 22 (slow / typical / fast) | route-q2-e, timing figures |
| Stepping B: ECO size | at most 4% of instances | 26 cells, 0.05% of 52,153 | route-q2-e, timing figures |
| RTL against netlist | proved or matched | open (see `signoff/pending`) | route-q2-e |

Closed: the specification, interface and integration notes with the
review table, the bit-exact model, the RTL of every unit (latency 27
clocks, DIV_QBITS = 2), the self-checking testbench with coverage and
mutants, the four-state and scan flush checks, constraints for the `func`
and `shift` modes, and the flow from synthesis to GDS with scan chains,
clock tree, hold repair by mode and corner, routing, an ECO stage on
corner-scaled extracted parasitics, fill and the hand-off views. Open: the
three sign-off items above and the stepping B ECO.

The RTL is frozen at commit 8fcbfa0 (*rmsc Specification*, section 11).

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
| `make signoff` | `make final`, then the whole `signoff run` |
| `make views` | hand-off views in `build/rmsc/views/`: GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode |
| `make timing-figures` | slack, stepping B counts, worst paths, SRAM read paths and the clock tree for each mode and corner |
| `make pictures` | layout and congestion pictures of the routed block |
| `make power-sources` | the IR check's feed points (`signoff/rmsc.power.toml`) from the power grid |
| `python3 tests/gen_cases.py` | test frames and expected outputs in `tests/cases/` |
| `python3 model/accuracy.py` | model accuracy against a real-valued filter |

Counted stage by stage over runs route-q2-d and route-q2-e, the flow from
synthesis to routing took about 60 minutes on 8 threads, the ECO stage 29
minutes and fill with GDS 4 minutes; the whole `signoff run` took
39 minutes on 12 cores. `build/` is created
on first use; it may be a link to a cache folder.
