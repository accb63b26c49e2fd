First full synthesis
====================

The first synthesis of the whole RTL at ``LANES`` = 4 ran at the slow corner with the
functional constraints, LVT, SLVT and RVT cells, and every register kept under its own name.

Results
-------

The design came out at about twice the plan's 80,000 cells. The registers alone are 37,000
(the plan's clock estimate assumed 25,000), and each of them brings an inverter, because
every ASAP7 flop with a scan twin has only an inverted output and the registers keep the
RTL's polarity.

::

    cells 164443
    registers 36163
    area 56643.628
    worst slack -3231.8906 (u_sel.state[0] to u_sel.energy_lead[3][49], ideal clocks, fan-out wires)

=========================  ==========================  ==========================
Figure                     First synthesis             Latest synthesis
=========================  ==========================  ==========================
Cells                      164,443                     159,594
Registers                  36,163                      37,497
Area, macros included      56,644 um2                  56,495 um2
Standard-cell area         22,936 um2                  22,787 um2
SLVT share of cells        13%                         11%
=========================  ==========================  ==========================

Decisions
---------

* The outline is set from this area rather than from the plan's 350 x 175 um. At 63% of
  the area free of macros and halos, with 25% growth for scan, taps, tree and repair, the
  floorplan script chose 409.9 x 204.9 um. The mid-height gap is then 36.9 um, so it holds
  rows and taps and is no keep-out.
* Both figures are over the locked ceiling of 160,000 cells and the sign-off note of about
  110,000 cells that this machine fits in one level. The size parameter and the register
  count are for the RTL owners to settle.
* The synthesis estimate of a 2.8 to 3.2 ns miss in ``u_sel`` did not survive placement,
  where repair brought that path within the clock; some of its endpoints still appear among
  the failing ones (run 02).

Not checked
-----------

No equivalence check was run on this netlist, and the RTL was still changing between runs.
