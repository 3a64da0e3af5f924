# Memory dump to the mesh port
# Pushes COUNT words (a multiple of eight) from BASE to port 8, in order.
# The count and base words at 0x3F00 and 0x3F08 may be rewritten before a run.

        li   t0, 8 << 4
        csrw chdest, t0
        li   a0, count
        lw   t1, 0(a0)
        lw   a1, 8(a0)

loop:   vl8re64.v v0, (a1)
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
        bnez t1, loop

        li   t2, 0xD0000000 + TILE
        csrw mailbox, t2
        ecall

        .org 0x3F00
count:  .dword COUNT
base:   .dword BASE
