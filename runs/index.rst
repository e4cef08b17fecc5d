Runs
====

====================== ============ ========== =========== ======== ======== ===== ===========
Run                    Stage        WNS (ps)   TNS (ns)    Hold     Overflow DRC   Area (um2)
====================== ============ ========== =========== ======== ======== ===== ===========
first-synthesis        synthesis    not timed  not timed   -        -        -     30,400
placement              placed       -1,141     -462        -6.6 ps  -        -     32,560
====================== ============ ========== =========== ======== ======== ===== ===========

Each run has a record beside this table.
