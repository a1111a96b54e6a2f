# kisumu-msckf tracking engine

A visual-inertial tracking engine for an industrial AR headset: a multi-state
constraint Kalman filter in Verilog on an LFE5U-85F in CABGA381, speed grade 8
(and later grade 7 with every rate unchanged). It takes IMU samples over SPI,
four camera strobes and feature tracks from the host over an LVDS link,
returns a pose for every IMU sample and logs to a HyperRAM.

The design is described in `doc/`:

| Document | Content |
|---|---|
| `doc/specification.rst` | the filter, its schedule, number format, Givens fold, unit streams, budgets |
| `doc/interface.rst` | ports, link framing and messages, registers, where requests meet |
| `doc/clock_reset.rst` | clocks, resets, every clock crossing and its bound |
| `doc/pinout.rst` | pin and bank plan |
| `doc/timing_budget.rst` | external interface timing budgets, assumed figures marked |
| `doc/design_review.rst` | review table of the plan |
| `doc/protocol_models.rst` | Murphi models of the link rules and the track-store pipeline |
| `doc/units/*.rst` | one section per unit, the bit-exact model and the testbenches |

## Test command

```
make test
```

This is what CI runs (`.ci/run` checks the tools, installs what is missing
and calls it). It lints the RTL with Verilator, runs every testbench registered
in `tb/*.mk`, the Python model tests (`tests/model`, `tests/arith`,
`tests/engine`) and the flow tests, synthesizes the top level with Yosys
`synth_ecp5`, packs it with `nextpnr-ecp5 --pack-only` for the LFE5U-85F in
CABGA381, and runs the planted faults of `flow/mutations.tsv`. Its last line
is `N passed, N failed`.

Runs outside CI:

| Command | What it does |
|---|---|
| `make accuracy` | float64 variants and the bit-exact engine against the float64 reference on the ten trajectories |
| `make model` | the Murphi models (needs `rumur` from Debian) |
| `make ooc UNIT=name` | one unit of `flow/units.tsv` placed and routed alone |
| `make pnr` | place and route on the committed seed and three others |
| `make release` | the release runs from a clean checkout |

Generated results go to `build/`, which is never committed. Every stage reruns
when the content of its inputs changes. Run records are in `runs/`.

## Status

What is built and checked, with the run or test that shows it. Test counts
are those of `make test` on the commit that carries this README, and each run
record names its own commit.

| Part | State | Evidence |
|---|---|---|
| Specification, interface, clock and reset plan, pin plan, timing budgets, review table | written | `doc/` |
| Protocol models of the link rules and the track-store pipeline | 3 passed (15.4 M, 16 k and 840 k states) | `make model` on 1482b2e, `doc/protocol_models.rst` |
| fp36 bit-exact model and unit models | 22 tests pass | `python3 -m tests.arith.run` |
| Float64 reference, trajectories, schedule model | 9 tests pass, schedule model within 5 % on 10 of 10 | `runs/pivot-order-1` (accuracy.txt) |
| Bit-exact engine model | 21 tests pass, accuracy below | `runs/accuracy-1.rst` |
| Anchor-relative covariance | 0.5 mm off float64 after 1 km, against 1.37 m for absolute positions | `runs/precision-1.rst` |
| Link RX and TX, dispatcher, control domain | RTL, 69 cases pass | `make tb-link`, `make tb-ctrl` |
| HyperRAM controller, log writer, dump | RTL, 1,200 checks pass | `make tb-hram` |
| fp36 primitives | RTL, 400,000 vectors pass | `make tb-fp36` |
| QR Givens array, 12 lanes | RTL, 74,512 checks pass | `make tb-qr` |
| Covariance unit, 6 lanes, column map σ | RTL, 105,926 checks pass | `make tb-cov`, `runs/cov-sigma-1` |
| Null-space projection | RTL, 12 cases pass | `make tb-proj` |
| Track store, 256 slots | RTL, 72 cases pass | `make tb-track` |
| IMU propagation | RTL, 28 cases pass, 5 known misses | `make tb-imu` |
| Top level: pins, PLLs, I/O cells, resets, crossings | RTL, 61 checks pass | `make tb-top`, `make tb-common` |
| Planted faults | 6 of 6 caught, 2 equivalent listed | `runs/mutants-1` |
| Place and route of the top level (filter units not connected) | every clock met on 4 seeds, crossing check fails | `runs/pnr-grade8-2` (b56bb00) |

Accuracy of the bit-exact engine (position RMS ratio to the float64
reference, full trajectories, `runs/accuracy-1.rst`):

| Trajectory | float64 RMS (m) | fp36 engine RMS (m) | Ratio | Within 5 % |
|---|---|---|---|---|
| walk | 0.2189 | 0.1794 | 0.819 | yes |
| head_turns | 0.1003 | 0.1006 | 1.003 | yes |
| standing | 0.0106 | 0.0093 | 0.880 | yes |
| fast_rotation | 0.1150 | 0.1156 | 1.005 | yes |
| crouch_stand | 0.0181 | 0.0180 | 0.996 | yes |
| stairs | 0.0388 | 0.0399 | 1.029 | yes |
| slow_pan | 0.0089 | 0.0089 | 1.010 | yes |
| figure_eight | 0.0220 | 0.0221 | 1.002 | yes |
| glide | 0.5263 | 0.5650 | 1.074 | no |
| mixed | 0.2437 | 0.2459 | 1.009 | yes |

A ratio below 1 counts as within 5 %. Nine of ten are within 5 %, which meets
the bar of nine. Glide misses (1.074) and is listed under the known issues. The nine were run on
top of 30d0ab9 with the engine as committed in 946994c, and figure_eight was
run alone on ed0ed75 because the first run's figure_eight job had stopped.
On the full-load frames of figure_eight the three-product form took 0.203 %
of the pair cycles, against the 2 % in the frame budget.

Out-of-context timing on grade 8, committed seed, `make ooc` at 946994c
(`runs/ooc-grade8-1`):

| Unit | LUT4 | FF | EBR | MULT18X18D | Target MHz | Achieved MHz |
|---|---|---|---|---|---|---|
| link_rx | 806 | 609 | 2 | 0 | 133.00 | 161.45 |
| link_tx | 596 | 225 | 0 | 0 | 133.00 | 194.86 |
| msg_dispatch | 231 | 305 | 0 | 0 | 120.00 | 220.36 |
| control | 2227 | 2450 | 0 | 0 | 67.00 | 129.50 |
| hram | 1627 | 874 | 3 | 0 | 133.00 | 144.86 |
| track_store | 4096 | 1400 | 27 | 0 | 120.00 | 126.86 |
| imu_prop | 3516 | 2445 | 6 | 4 | 120.00 | 139.76 |
| null_proj | 8404 | 6798 | 4 | 8 | 120.00 | 123.30 |
| cov_unit | 28178 | 17309 | 56 | 24 | 120.00 | 107.37 (missed) |
| qr_array | 43147 | 27164 | 24 | 56 | 120.00 | 93.91 (missed) |
| fp36_add | 950 | 386 | 0 | 0 | 120.00 | 168.98 |
| fp36_sub | 949 | 386 | 0 | 0 | 120.00 | 164.07 |
| fp36_mul | 268 | 430 | 0 | 4 | 120.00 | 171.12 |
| fp36_rmul | 224 | 266 | 0 | 2 | 120.00 | 178.76 |
| fp36_recip | 1755 | 2302 | 0 | 0 | 120.00 | 173.01 |
| fp36_coef | 82 | 65 | 0 | 0 | 120.00 | 212.63 |

The QR array and the covariance unit changed after this run:
`runs/qr-timing-1` and `runs/cov-sigma-1` have their later figures.

Full-load cycle counts measured in simulation: QR array 1,187,950 cycles
(13.20 ms at 90 MHz, 85.5 % lane use), covariance update at m = 96 434,166
cycles (4.82 ms), two projection units about 0.60 M cycles. Inject,
marginalization and sync take under 0.3 ms. With the host's assumed 10 ms
this puts an update about 28.3 ms after its frame event, within the 33.3 ms
deadline, but the frame has not been run end to end because the core is not
connected (see below).


## Known issues

Every missed target, failing or waived test and part not yet built, with its
reason.

Parts not built

1. The frame sequencer, the triangulation unit and the residual and Jacobian
   builder have bit-exact models (`model/triangulation.py`,
   `model/builder.py`) and operation orders in `doc/units/` but no RTL.
2. The filter units are not connected in the top level. The dispatcher's
   observation and batch streams, the event stream from control, and the pose,
   frame and log-record FIFO write sides are held idle in `msckf_top`, and
   Verilator's UNUSEDSIGNAL warning is waived for that file in
   `flow/lint.vlt`. Synthesis, packing and place and route therefore cover
   the I/O, link, control and HyperRAM domains only, and the whole-design
   place and route of the requirements has not been run.
3. The top-level design review cases `full_load_frame`,
   `batch_30ms_after_strobe`, `batches_0p5ms_apart`, `late_batch_after_relock`,
   `crc_dropped_batch_slot_reuse`, `strobe_1us_after_drdy` (at the top level),
   `snapshot_during_sync`, `lone_reset_hram_during_dump`, `generation_wrap` and
   `late_batch_next_frame_observations` wait for the connected core
   (`doc/units/top_testbench.rst`). No pose or frame announcement is checked
   at the ports yet.
4. The covariance unit has no `UPDATE_DMIN` port. The threshold is a module
   parameter (0), so the register does not reach the unit.
5. The core log-record source (snapshots, samples, messages) is not built, so
   the HyperRAM log stays empty at the top level.
6. Grade 7, the 75 MHz core, the widened array and update, and the 280-track
   store at grade 7 have not been run.
7. The release runs are not built: full-load frames in Verilator through the
   top level, the netlist smoke test, line coverage of 90 % and the four-state
   run of the whole design.

Missed targets

8. QR array logic: about 46,000 logic cells (43,147 LUT4) against the
   requirements' estimate of 15,000, and 56 MULT18X18D against the plan's 52.
   The 25 fp36 adders take about 21,000. With the covariance unit (about
   30,000 cells) and two projection units (about 8,800 each) the filter will
   not fit the 83,640 LUT4 of the device, so the adder or the lane datapath
   must change before the core is connected.
9. QR array out-of-context frequency: 93.91 MHz against the 120 MHz target
   in `runs/ooc-grade8-1`, and 109.30 to 112.13 MHz on three seeds after the
   per-lane register copies (`runs/qr-timing-1`). It meets 90 MHz. The
   remaining limits are the factor read port and the vectoring adder into
   the reciprocal.
10. Covariance unit out-of-context frequency: 107.37 MHz against 120 MHz
    (`runs/ooc-grade8-1`), and 101.04 to 105.10 MHz on three seeds after the
    column map σ was added (`runs/cov-sigma-1`). It meets 90 MHz. The 8-lane
    grade 7 variant needs 58 EBR (56 planned) and its update takes 4.76 ms
    against the plan's 4.4 ms.
11. IMU pose latency: five testbench cases exceed the 400-cycle budget of the
    pose latency (419 to 817 cycles), when a sample arrives just behind a
    frame event or during a correction's injection. They are listed in
    `tb/known_misses.tsv` and reported as known misses by `make tb-imu`. The
    whole pose path still stays far inside the 200 µs requirement.
12. Null-space projection: 8,404 LUT4 per unit against the 3,000 estimate,
    and seed 2 reaches 119.47 MHz against 120.
13. Track store at 280 slots: 117.8 MHz out of context against 120 (the
    grade 7 target is 100 MHz).
14. Accuracy: the bit-exact engine misses 5 % on glide (ratio 1.074). The
    float64 scaled fold with positions first gives glide 1.117 too
    (`runs/pivot-order-1`), so the positions-first order and the
    near-threshold pivots of near-degenerate frames are the suspected cause,
    not shown. With slot-order rows the engine was within 5 % on six of ten
    (`runs/accuracy-1.rst`). The float64 scaled fold also misses on stairs
    (1.052) and mixed (1.174) with positions first.
15. `make pnr` fails its crossing check on seventeen listed crossings that
    match no routed path (unconnected core side, synchronizer flops renamed by
    Yosys, and edge clocks that nextpnr does not time); `runs/pnr-grade8-2`.
    nextpnr does not time the 200 MHz DDR gearing, so its budget in
    `doc/timing_budget.rst` is not checked by a tool.

Deviations and weaknesses

16. Full load every frame (96 finished tracks of 16 observations) needs
    96 × 16 = 1,536 active tracks, while the requirements allow 256. The model
    trajectories slow_pan and figure_eight therefore use 1,536 slots; the
    engine and its store keep 256.
17. The edge-clock assignment is the mirror of the plan: RX on edge clock 0 of
    bank 6 with CLKDIV_L0, TX data on edge clock 1 of bank 7 with CLKDIV_L1
    (review row 10). It depends on instance name order in `link_phy_tx`.
18. A core reset waits a fixed 20.48 µs after its response instead of until
    TX has taken the response (review row 18). A tx side blocked longer loses
    the response, and the host must repeat the tag.
19. The HyperRAM read-delay calibration runs only after a reset, so it does
    not follow temperature, and the device timing in the model is assumed.
20. The HyperRAM and common-block testbenches (`tb-hram`, `tb-common`) and the
    IMU microcode check were written by the authors of their RTL. All other
    unit testbenches were written from the documents by someone else.
21. The link-rules Murphi model runs in two configurations to stay under five
    minutes, so a register request queued behind a batch is not checked, and
    no model has a liveness check. The track store's free-frame walk is not
    modelled.
22. The float64 study of the pivot order (`runs/pivot-order-1`) still shows
    deviations of 10 % and more on about one frame in ten of the mixed
    trajectory and on start-up frames, where more than the three rotation
    directions are nearly unobservable. A pivot skip below the uninformed
    threshold was not tried.
23. Multi-bit Gray sampling across clocks is not simulated with delays. It
    rests on the routed-delay bounds of the crossing list.
24. The engine model drops the rows of a track whose feature columns have
    rank below 3, while the specification and the projection unit send them
    on to the array.
25. The QR array ignores `row_last` and counts 98 words, and its
    read-after-write guard between rows is not exercised by any test.

