Rhodolite-TRC documents
=======================

Rhodolite-TRC is a trace concentrator in ASAP7 at 1.0 GHz, built as four
hardened ``trc_port`` partitions inside the top level ``trc_top``. Its
documents are these.

- Rhodolite-TRC specification. The plan: the block, its clocks and modes,
  data flow, floorplan, power grid and clock structure, targets, and the
  derivation of the main sizes and margins.
- Rhodolite-TRC interface specification. What is seen at the pins and in the
  ring registers, fully enough to verify from.
- Rhodolite-TRC microarchitecture. Modules, instance names, the signals
  between units and their timing.
- Rhodolite-TRC timing constraints. The constraints of each mode and the
  budgets across the levels.
- Rhodolite-TRC protocol models. The Murphi models of the link protocol and
  the port pipeline, and the rules that they changed.
- Rhodolite-TRC design review. The faults found in the plan, the contract and
  the models, their fixes and the runs that cover them.
- Rhodolite-TRC integration notes. What chip integration must provide around
  the block, and the views it receives.

The record of each run that decided something is kept with the runs.
