{
 "name": "whydah_ecc_eco1_metal",
 "verdict": "PARTIAL",
 "not_run": [
  "lock",
  "design",
  "bench",
  "coverage",
  "mutants",
  "gatesim",
  "size",
  "equiv",
  "rtl",
  "structure",
  "crossings",
  "macros",
  "grid",
  "power",
  "ir",
  "drc",
  "lvs",
  "corners",
  "parasitics",
  "slack",
  "clocks",
  "electrical",
  "sdc",
  "constrained",
  "exceptions",
  "rebuilt",
  "levels",
  "faults",
  "record"
 ],
 "figures": {
  "cells_added": 0,
  "cells_removed": 0,
  "cells_resized": 0,
  "cells_moved": 0,
  "nets_rerouted": 357,
  "placed_cells": 50197,
  "cell_area_um2": 806410.08,
  "utilisation_pct": 49.134067755562135,
  "wire_length_um": 4650469.275,
  "router_violations": 0
 },
 "checks": {
  "frozen": {
   "status": "pass",
   "notes": [],
   "items": [
    {
     "name": "placement",
     "status": "pass",
     "text": "0 changes"
    },
    {
     "name": "base_layers",
     "status": "pass",
     "text": "0 changes"
    },
    {
     "name": "clock_tree",
     "status": "pass",
     "text": "0 changes"
    },
    {
     "name": "outline",
     "status": "pass",
     "text": "0 changes"
    },
    {
     "name": "pins",
     "status": "pass",
     "text": "0 changes"
    },
    {
     "name": "pin_order",
     "status": "pass",
     "text": "0 changes"
    }
   ]
  },
  "goals": {
   "status": "pass",
   "notes": [],
   "items": [
    {
     "name": "bench_set_cycles",
     "status": "pass",
     "text": "7680 (at most 7680)"
    },
    {
     "name": "die_area_um2/min",
     "status": "pass",
     "text": "5.1892e+06 (at least 5.189e+06)"
    },
    {
     "name": "die_area_um2/max",
     "status": "pass",
     "text": "5.1892e+06 (at most 5.1894e+06)"
    },
    {
     "name": "cells_added",
     "status": "pass",
     "text": "0 (at most 0)"
    },
    {
     "name": "cells_removed",
     "status": "pass",
     "text": "0 (at most 0)"
    },
    {
     "name": "cells_resized",
     "status": "pass",
     "text": "0 (at most 0)"
    },
    {
     "name": "cells_moved",
     "status": "pass",
     "text": "0 (at most 0)"
    }
   ]
  },
  "placement": {
   "status": "pass",
   "notes": [],
   "items": [
    {
     "name": "placed",
     "status": "pass",
     "text": "0 instances are not placed"
    },
    {
     "name": "inside",
     "status": "pass",
     "text": "0 cells lie outside the die"
    },
    {
     "name": "legal",
     "status": "pass",
     "text": "check_placement: clean"
    }
   ]
  },
  "routing": {
   "status": "pass",
   "notes": [
    "the router's checker skips some LEF58_ENCLOSURE rules of the LEF",
    "nets with a non-default rule were held to the LEF's spacing, not to that rule's"
   ],
   "items": [
    {
     "name": "inside",
     "status": "pass",
     "text": "0 signal nets have a wire or pin wholly outside the die"
    },
    {
     "name": "opens",
     "status": "pass",
     "text": "0 of 50269 signal nets open"
    },
    {
     "name": "rules",
     "status": "pass",
     "text": "0 violations"
    },
    {
     "name": "shorts",
     "status": "pass",
     "text": "0 shorts"
    },
    {
     "name": "top_layer",
     "status": "pass",
     "text": "0 nets above Metal5"
    },
    {
     "name": "top_supply_layer",
     "status": "pass",
     "text": "0 nets above TopMetal1"
    }
   ]
  },
  "antenna": {
   "status": "pass",
   "notes": [],
   "items": [
    {
     "name": "nets",
     "status": "pass",
     "text": "0 nets break an antenna rule"
    }
   ]
  }
 }
}
