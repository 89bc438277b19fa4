housefly-urr
============

housefly-urr is the session usage snapshot engine of an edge 5G user-plane
accelerator, built on ASAP7 at 1.35 GHz. Its documents are:

* housefly-urr specification, the design with its floorplan, clocking and
  verification plan
* housefly-urr interface, the ports, formats, registers, commands and resets
* housefly-urr design review, the faults found in the plan and how each is
  covered
* housefly-urr integration notes, what chip integration receives and must
  provide
* Timing constraints, the clocks, modes and port budgets of both
  levels
* Releases, what releases 1.0 and 1.1 sign off and what stays open
