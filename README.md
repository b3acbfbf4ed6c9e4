# OMOLON-TPR

OMOLON-TPR is the TCP payload rewrite slice of an application-delivery controller, one block per 400GbE port, in
ASAP7. It replaces matched byte ranges of TCP payloads with strings from its own table, renumbers each flow's sequence
and acknowledgment numbers, and recomputes the checksums, at one 64-byte beat per cycle.

Work in progress: the repository is being brought up. Nothing is signed off yet.

## Tools
`signoff` (the machine's sign-off command), OpenROAD with ORFS, Yosys, Verilator, Icarus Verilog and KLayout.

## Test command
`make ci`, which `.ci/run` calls.
