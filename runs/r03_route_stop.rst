=================================================
Run r03: first six-lane flow, stopped at routing
=================================================

The first run of the flow on the six-lane netlist (39,780 cells at synthesis, before the recorder's final form was synthesized) stopped in the routing stage at global route, with the tree built and setup at +61.4 ps and hold at +5.2 ps (func FF) after the clock tree::

  Global route: 76 gcell edges over the derated capacity, 3 over the real one
  Error: route.tcl, 47 global route overflow on 3 gcell edges, see build/cpf/reports/congestion.rpt

The three edges lay in the SE corner beside the indirect-target macros and each showed a capacity of 1 track and a usage of 2. The stage's own judge of real overflow divided the reported capacity by the 0.25 layer adjustment without the router's rounding down, so an edge that really holds 2 tracks was taken as holding 1.33. The judge now counts the most tracks that round down to the reported figure, and real overflow still stops the stage. The same netlist then routed with no overflow and 0 router markers.
