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
| `doc/units/*.rst` | one section per unit |

## Test command

```
make test
```

This is what CI runs (`.ci/run` installs what is missing and calls it). It
lints the RTL with Verilator, runs every unit testbench registered in
`tb/*.mk`, the Python model tests, the flow tests, synthesizes the whole top
level with Yosys `synth_ecp5`, packs it with `nextpnr-ecp5 --pack-only` for
the LFE5U-85F in CABGA381 and runs the planted-fault check of
`flow/mutations.tsv`. The last line is `N passed, N failed`.

Runs outside CI:

| Command | What it does |
|---|---|
| `make accuracy` | bit-exact and float64 filter variants against the float64 reference on the ten trajectories |
| `make model` | the Murphi models (needs `rumur` from apt) |
| `make ooc UNIT=name` | one unit of `flow/units.tsv` placed and routed alone |
| `make pnr` | full place and route on the committed seed and three others |
| `make release` | the release runs from a clean checkout |

Generated results go to `build/`, which is never committed. Every stage reruns
when the content of its inputs changes.

## Status

STATUS_PLACEHOLDER

## Known issues

KNOWN_PLACEHOLDER
