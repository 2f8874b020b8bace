{
 "name": "whydah_ecc_eco",
 "verdict": "PARTIAL",
 "not_run": [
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
  "frozen",
  "placement",
  "macros",
  "grid",
  "routing",
  "antenna",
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
 "figures": {},
 "checks": {
  "lock": {
   "status": "pass",
   "notes": [],
   "items": [
    {
     "name": "files",
     "status": "pass",
     "text": "0 of 1 locked files are missing or changed"
    }
   ]
  }
 }
}
