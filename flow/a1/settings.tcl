source $::env(A1_BASE_SETTINGS)

# stepping A1: the change is taken on free spares, and only their wiring and the routing change
set a1(families) {NAND2 NOR2 AOI22 OAI22 INV BUF XOR2}
set a1(held) {scan_en test_mode}
set a1(dropped) {scan_out}
set a1(max_divisors) 4
set a1(max_gates) 3
set a1(exclude_clusters) {}
