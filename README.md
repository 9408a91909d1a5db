# erhu-synproxy

An inline TCP SYN-proxy for four gigabit links (eight RGMII ports) on one Lattice
LFE5U-85F-8BG756C. Each link has a client-side port on the left edge of the board and a
server-side port on the right. The proxy answers every client SYN with a cookie SYN-ACK, validates
the returning ACK, opens the server handshake with the client's own ISN and then splices sequence
and acknowledgment numbers for the life of the flow. Everything it does not own is bridged
unchanged. Two variants, IPv4 and dual-stack, are built from one SystemVerilog source by the
top-level parameter `IPV6_ENABLE`.

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It lints the RTL with Verilator and Yosys (read_slang), runs the flow model's unit tests, the pin
plan check with its planted faults, the unit testbenches, the top-level testbench against the flow
model, synthesizes the IPv4 design with `synth_ecp5 -nowidelut`, packs it for the LFE5U-85F in
CABGA756 with the pin plan, and plants faults in copies of the design and flow to show the checks
catch them. Tools used: Yosys with read_slang, nextpnr-ecp5, Verilator, g++ and Python 3.

Targets run outside CI:

| Target | What it does |
|---|---|
| `make pnr SEED=n` | full place and route of the IPv4 top level with the placement regions |
| `make pnr-seeds` | seeds 1 to 4 side by side |
| `make ooc` | out-of-context timing of the lookup engine, link controller and parser |
| `make model` | the Murphi protocol models (needs Debian's `rumur`) |
| `make -C model loadstudy` | the flow model's load studies |

`build/` holds every output; a stage is redone when the content of its inputs changes.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | the design: `common` (package, FIFOs, codes), `shell`, `core`, `top` |
| `constraints/` | the pin plan (generated) |
| `flow/` | synthesis, placement regions, place and route, checks |
| `model/` | the bit-exact C++ flow model, its tests and load studies |
| `tb/` | the top-level testbench and the unit testbenches |
| `formal/murphi/` | protocol and pipeline models |
| `tests/cases/` | test inputs written by the project |
| `doc/` | specification, interface, clocks, pins, design review |
| `runs/` | records of the runs that decided something |

## Status

The status below is updated with each landing.
