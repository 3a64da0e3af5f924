# Slow channel forwarder, then a dump of the store-written words
# Forwards COUNT channel flits from v30 to port 8, one every four cycles, so
# that the input queue fills while arrivals and releases meet, and the
# store-write flits between them are written from BASE on, then sends the
# WORDS words from BASE (a multiple of eight) to port 8.

        li   t0, 8 << 4
        csrw chdest, t0
        li   t1, COUNT

fwd:    vmv.v.v v31, v30
        addi t1, t1, -1
        nop
        nop
        nop
        bnez t1, fwd

        li   a1, BASE
        li   t1, WORDS
dump:   vl8re64.v v0, (a1)
        addi a1, a1, 64
        addi t1, t1, -8
        vmv.v.v v31, v0
        vmv.v.v v31, v1
        vmv.v.v v31, v2
        vmv.v.v v31, v3
        vmv.v.v v31, v4
        vmv.v.v v31, v5
        vmv.v.v v31, v6
        vmv.v.v v31, v7
        bnez t1, dump

        li   t2, 0xF0D00000 + TILE
        csrw mailbox, t2
        ecall
