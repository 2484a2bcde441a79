Synthesis mapping trials
========================

The first synthesis of the full RTL was run with four settings of the ORFS
mapping, all with ``SYNTH_HIERARCHICAL = 1`` and ``LANES = 4``. The cell count
is Yosys's count over the whole hierarchy. The slack is the worst setup slack
at the slow corner before placement (ideal clocks, no wires, no repair), read
at the Farrow interpolator's ``c3`` registers, which end the worst path.

.. list-table::
   :header-rows: 1

   * - Setting
     - Cells
     - Cell area (um2)
     - Farrow slack (ns)
   * - stock: ABC delay script, kit adder map
     - 43,572
     - 503,730
     - -9.38
   * - ABC delay script, no adder map
     - 67,492
     - 586,768
     - -1.33
   * - ``ABC_AREA = 1``, no adder map
     - 85,703
     - 572,121
     - not run
   * - ``ABC_AREA = 1``, no adder map, ``SYNTH_ARGS = -noabc``
     - 119,005
     - 687,547
     - not run

Cause
-----

The kit's adder map turns every adder into a ripple chain of ``fa_1`` cells,
and at the slow corner each costs 1.1 ns. The worst path starts at
``u_sample_window/win_first``, passes the lane's tap select (a ``mux4``) and
ends in ``g_lane[3].u_lane/u_farrow_q/c3[10]`` through nine full adders in a
row (19.5 ns against the 11.76 ns period). Without the adder map, ABC builds
faster adders, but the cell count rises by half.

Decision
--------

``flow/config.mk`` keeps the ABC delay script and drops the adder map. The
count of 67,492 cells is 1.8 times the planned 38,000. The sign-off size
check holds the netlist to 1.5 times the locked ceiling of 76,000 cells, and
``signoff run --only size`` passed on the later netlist of 65,589 cells
(commit b740d03). The Farrow multiply-add still missed by 1.3 ns before any
wire, which the RTL changes recorded in "Placement after the RTL timing
fixes" address. Figures rest on the SRAMs' typical view and are estimates.

Reproduce with ``make synth``; the other rows came from the same command with
``ABC_AREA``, ``ADDER_MAP_FILE`` and ``SYNTH_ARGS`` set on the ORFS command
line.
