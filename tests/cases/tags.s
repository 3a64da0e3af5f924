# Interleaved store-write streams at one tile through the mesh port
# The tile sends two streams, tags 0 and 1, interleaved flit by flit to the
# mesh port, and the mesh loopback returns them to this tile. The mesh
# neighbour sends two more, tags 2 and 3, interleaved the same way. Each
# stream ends with a channel flag. After both flags the four areas are
# compared with the table, and the mailbox gets 0x7A650000 plus the errors.

        .equ AREAS, 0x2000

        li   a0, table
        vl8re64.v v8, (a0)
        addi a0, a0, 128
        vl2re64.v v16, (a0)

        # Address flits for tags 0 and 1
        li   t0, (8 << 4) | (1 << 2) | 0
        csrw chdest, t0
        vmv.v.v v31, v16
        li   t0, (8 << 4) | (1 << 2) | 1
        csrw chdest, t0
        vmv.v.v v31, v17

        # Data flits, alternating tags
        li   t2, (8 << 4) | (2 << 2) | 0
        li   t3, (8 << 4) | (2 << 2) | 1
        csrw chdest, t2
        vmv.v.v v31, v8
        csrw chdest, t3
        vmv.v.v v31, v12
        csrw chdest, t2
        vmv.v.v v31, v9
        csrw chdest, t3
        vmv.v.v v31, v13
        csrw chdest, t2
        vmv.v.v v31, v10
        csrw chdest, t3
        vmv.v.v v31, v14
        csrw chdest, t2
        vmv.v.v v31, v11
        csrw chdest, t3
        vmv.v.v v31, v15

        # Flag behind the data
        li   t0, 8 << 4
        csrw chdest, t0
        vmv.v.v v31, v16

        # Both flags
        vmv.v.v v20, v30
        vmv.v.v v20, v30

        # Area s, word i is at AREAS + 0x100 s + 8 i and must equal table word 4 s + i
        li   a0, AREAS
        li   a1, table
        li   s0, 0
        li   s1, 4
        li   s2, 0
area:   li   s3, 4
        mv   a2, a0
cmp:    lw   t0, 0(a2)
        lw   t1, 0(a1)
        lw   t2, 4(a2)
        lw   t3, 4(a1)
        xor  t0, t0, t1
        xor  t2, t2, t3
        or   t0, t0, t2
        sltu t0, x0, t0
        add  s0, s0, t0
        addi a2, a2, 8
        addi a1, a1, 8
        addi s3, s3, -1
        bnez s3, cmp
        addi a0, a0, 0x100
        addi s2, s2, 1
        bne  s2, s1, area

        li   t0, 0x7A650000
        add  t0, t0, s0
        csrw mailbox, t0
        ecall

        .balign 64
table:  .dword 0x7A60000000000000, 0x7A60000000000001, 0x7A60000000000002, 0x7A60000000000003
        .dword 0x7A61000000000000, 0x7A61000000000001, 0x7A61000000000002, 0x7A61000000000003
        .dword 0x7A62000000000000, 0x7A62000000000001, 0x7A62000000000002, 0x7A62000000000003
        .dword 0x7A63000000000000, 0x7A63000000000001, 0x7A63000000000002, 0x7A63000000000003
        .dword AREAS, AREAS + 0x100
