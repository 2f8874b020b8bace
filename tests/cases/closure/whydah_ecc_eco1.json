{
 "name": "whydah_ecc_eco1",
 "verdict": "FAIL",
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
  "crossings",
  "frozen",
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
  "goals",
  "faults",
  "record"
 ],
 "figures": {
  "placed_cells": 50267,
  "cell_area_um2": 800344.5408,
  "utilisation_pct": 49.21818993997101,
  "wire_length_um": 4483572.295,
  "router_violations": 0
 },
 "checks": {
  "structure": {
   "status": "pass",
   "notes": [],
   "items": [
    {
     "name": "latch",
     "status": "pass",
     "text": "0 unlisted latches"
    },
    {
     "name": "loop",
     "status": "pass",
     "text": "0 unlisted combinational loops"
    },
    {
     "name": "constant_output",
     "status": "pass",
     "text": "0 unlisted constant outputs"
    },
    {
     "name": "unread_input",
     "status": "pass",
     "text": "0 unlisted unread inputs"
    },
    {
     "name": "undriven",
     "status": "pass",
     "text": "0 unlisted undriven nets and pins"
    },
    {
     "name": "drivers",
     "status": "pass",
     "text": "0 unlisted nets with drivers that can fight"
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
     "text": "0 of 50273 signal nets open"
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
   "status": "fail",
   "notes": [],
   "items": [
    {
     "name": "nets",
     "status": "fail",
     "text": "1 nets break an antenna rule: net5354 on Metal2 at wire5354/A (ratio 337.04, at most 200.00); see build/signoff/whydah_ecc_eco1/antenna/antenna.rpt"
    }
   ]
  }
 }
}
