# Vector load result timing probe, every register
# For each vector register r, word k of a load group, a CSR read, the load, a
# vmv.v.v that reads r and a second CSR read. The move issues in c4 + k and a
# CSR instruction never pairs, so the reads are 6 + k cycles apart; with the
# move independent they are 2 apart, the move pairing with the load. The
# mailbox gets the independent count in [31:30] and bit r set for each
# register whose count differs.

        li   a0, block
        vl1re64.v v24, (a0)
        li   s0, 0
        li   t4, 8
warm:   addi t4, t4, -1
        bnez t4, warm
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        # Independent
        csrr t0, cycle
        vl8re64.v v8, (a0)
        vmv.v.v v26, v24
        csrr t3, cycle
        sub  s1, t3, t0
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        # v0, word 0 of vl8re64.v v0
        csrr t0, cycle
        vl8re64.v v0, (a0)
        vmv.v.v v24, v0
        csrr t3, cycle
        sub  t3, t3, t0
        addi t3, t3, -6
        sltu t3, x0, t3
        slli t3, t3, 0
        or   s0, s0, t3
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        # v1, word 1 of vl8re64.v v0
        csrr t0, cycle
        vl8re64.v v0, (a0)
        vmv.v.v v24, v1
        csrr t3, cycle
        sub  t3, t3, t0
        addi t3, t3, -7
        sltu t3, x0, t3
        slli t3, t3, 1
        or   s0, s0, t3
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        # v2, word 2 of vl8re64.v v0
        csrr t0, cycle
        vl8re64.v v0, (a0)
        vmv.v.v v24, v2
        csrr t3, cycle
        sub  t3, t3, t0
        addi t3, t3, -8
        sltu t3, x0, t3
        slli t3, t3, 2
        or   s0, s0, t3
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        # v3, word 3 of vl8re64.v v0
        csrr t0, cycle
        vl8re64.v v0, (a0)
        vmv.v.v v24, v3
        csrr t3, cycle
        sub  t3, t3, t0
        addi t3, t3, -9
        sltu t3, x0, t3
        slli t3, t3, 3
        or   s0, s0, t3
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        # v4, word 4 of vl8re64.v v0
        csrr t0, cycle
        vl8re64.v v0, (a0)
        vmv.v.v v24, v4
        csrr t3, cycle
        sub  t3, t3, t0
        addi t3, t3, -10
        sltu t3, x0, t3
        slli t3, t3, 4
        or   s0, s0, t3
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        # v5, word 5 of vl8re64.v v0
        csrr t0, cycle
        vl8re64.v v0, (a0)
        vmv.v.v v24, v5
        csrr t3, cycle
        sub  t3, t3, t0
        addi t3, t3, -11
        sltu t3, x0, t3
        slli t3, t3, 5
        or   s0, s0, t3
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        # v6, word 6 of vl8re64.v v0
        csrr t0, cycle
        vl8re64.v v0, (a0)
        vmv.v.v v24, v6
        csrr t3, cycle
        sub  t3, t3, t0
        addi t3, t3, -12
        sltu t3, x0, t3
        slli t3, t3, 6
        or   s0, s0, t3
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        # v7, word 7 of vl8re64.v v0
        csrr t0, cycle
        vl8re64.v v0, (a0)
        vmv.v.v v24, v7
        csrr t3, cycle
        sub  t3, t3, t0
        addi t3, t3, -13
        sltu t3, x0, t3
        slli t3, t3, 7
        or   s0, s0, t3
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        # v8, word 0 of vl8re64.v v8
        csrr t0, cycle
        vl8re64.v v8, (a0)
        vmv.v.v v24, v8
        csrr t3, cycle
        sub  t3, t3, t0
        addi t3, t3, -6
        sltu t3, x0, t3
        slli t3, t3, 8
        or   s0, s0, t3
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        # v9, word 1 of vl8re64.v v8
        csrr t0, cycle
        vl8re64.v v8, (a0)
        vmv.v.v v24, v9
        csrr t3, cycle
        sub  t3, t3, t0
        addi t3, t3, -7
        sltu t3, x0, t3
        slli t3, t3, 9
        or   s0, s0, t3
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        # v10, word 2 of vl8re64.v v8
        csrr t0, cycle
        vl8re64.v v8, (a0)
        vmv.v.v v24, v10
        csrr t3, cycle
        sub  t3, t3, t0
        addi t3, t3, -8
        sltu t3, x0, t3
        slli t3, t3, 10
        or   s0, s0, t3
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        # v11, word 3 of vl8re64.v v8
        csrr t0, cycle
        vl8re64.v v8, (a0)
        vmv.v.v v24, v11
        csrr t3, cycle
        sub  t3, t3, t0
        addi t3, t3, -9
        sltu t3, x0, t3
        slli t3, t3, 11
        or   s0, s0, t3
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        # v12, word 4 of vl8re64.v v8
        csrr t0, cycle
        vl8re64.v v8, (a0)
        vmv.v.v v24, v12
        csrr t3, cycle
        sub  t3, t3, t0
        addi t3, t3, -10
        sltu t3, x0, t3
        slli t3, t3, 12
        or   s0, s0, t3
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        # v13, word 5 of vl8re64.v v8
        csrr t0, cycle
        vl8re64.v v8, (a0)
        vmv.v.v v24, v13
        csrr t3, cycle
        sub  t3, t3, t0
        addi t3, t3, -11
        sltu t3, x0, t3
        slli t3, t3, 13
        or   s0, s0, t3
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        # v14, word 6 of vl8re64.v v8
        csrr t0, cycle
        vl8re64.v v8, (a0)
        vmv.v.v v24, v14
        csrr t3, cycle
        sub  t3, t3, t0
        addi t3, t3, -12
        sltu t3, x0, t3
        slli t3, t3, 14
        or   s0, s0, t3
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        # v15, word 7 of vl8re64.v v8
        csrr t0, cycle
        vl8re64.v v8, (a0)
        vmv.v.v v24, v15
        csrr t3, cycle
        sub  t3, t3, t0
        addi t3, t3, -13
        sltu t3, x0, t3
        slli t3, t3, 15
        or   s0, s0, t3
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        # v16, word 0 of vl8re64.v v16
        csrr t0, cycle
        vl8re64.v v16, (a0)
        vmv.v.v v0, v16
        csrr t3, cycle
        sub  t3, t3, t0
        addi t3, t3, -6
        sltu t3, x0, t3
        slli t3, t3, 16
        or   s0, s0, t3
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        # v17, word 1 of vl8re64.v v16
        csrr t0, cycle
        vl8re64.v v16, (a0)
        vmv.v.v v0, v17
        csrr t3, cycle
        sub  t3, t3, t0
        addi t3, t3, -7
        sltu t3, x0, t3
        slli t3, t3, 17
        or   s0, s0, t3
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        # v18, word 2 of vl8re64.v v16
        csrr t0, cycle
        vl8re64.v v16, (a0)
        vmv.v.v v0, v18
        csrr t3, cycle
        sub  t3, t3, t0
        addi t3, t3, -8
        sltu t3, x0, t3
        slli t3, t3, 18
        or   s0, s0, t3
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        # v19, word 3 of vl8re64.v v16
        csrr t0, cycle
        vl8re64.v v16, (a0)
        vmv.v.v v0, v19
        csrr t3, cycle
        sub  t3, t3, t0
        addi t3, t3, -9
        sltu t3, x0, t3
        slli t3, t3, 19
        or   s0, s0, t3
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        # v20, word 4 of vl8re64.v v16
        csrr t0, cycle
        vl8re64.v v16, (a0)
        vmv.v.v v0, v20
        csrr t3, cycle
        sub  t3, t3, t0
        addi t3, t3, -10
        sltu t3, x0, t3
        slli t3, t3, 20
        or   s0, s0, t3
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        # v21, word 5 of vl8re64.v v16
        csrr t0, cycle
        vl8re64.v v16, (a0)
        vmv.v.v v0, v21
        csrr t3, cycle
        sub  t3, t3, t0
        addi t3, t3, -11
        sltu t3, x0, t3
        slli t3, t3, 21
        or   s0, s0, t3
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        # v22, word 6 of vl8re64.v v16
        csrr t0, cycle
        vl8re64.v v16, (a0)
        vmv.v.v v0, v22
        csrr t3, cycle
        sub  t3, t3, t0
        addi t3, t3, -12
        sltu t3, x0, t3
        slli t3, t3, 22
        or   s0, s0, t3
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        # v23, word 7 of vl8re64.v v16
        csrr t0, cycle
        vl8re64.v v16, (a0)
        vmv.v.v v0, v23
        csrr t3, cycle
        sub  t3, t3, t0
        addi t3, t3, -13
        sltu t3, x0, t3
        slli t3, t3, 23
        or   s0, s0, t3
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        # v24, word 0 of vl4re64.v v24
        csrr t0, cycle
        vl4re64.v v24, (a0)
        vmv.v.v v0, v24
        csrr t3, cycle
        sub  t3, t3, t0
        addi t3, t3, -6
        sltu t3, x0, t3
        slli t3, t3, 24
        or   s0, s0, t3
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        # v25, word 1 of vl4re64.v v24
        csrr t0, cycle
        vl4re64.v v24, (a0)
        vmv.v.v v0, v25
        csrr t3, cycle
        sub  t3, t3, t0
        addi t3, t3, -7
        sltu t3, x0, t3
        slli t3, t3, 25
        or   s0, s0, t3
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        # v26, word 2 of vl4re64.v v24
        csrr t0, cycle
        vl4re64.v v24, (a0)
        vmv.v.v v0, v26
        csrr t3, cycle
        sub  t3, t3, t0
        addi t3, t3, -8
        sltu t3, x0, t3
        slli t3, t3, 26
        or   s0, s0, t3
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        # v27, word 3 of vl4re64.v v24
        csrr t0, cycle
        vl4re64.v v24, (a0)
        vmv.v.v v0, v27
        csrr t3, cycle
        sub  t3, t3, t0
        addi t3, t3, -9
        sltu t3, x0, t3
        slli t3, t3, 27
        or   s0, s0, t3
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        # v28, word 0 of vl2re64.v v28
        csrr t0, cycle
        vl2re64.v v28, (a0)
        vmv.v.v v0, v28
        csrr t3, cycle
        sub  t3, t3, t0
        addi t3, t3, -6
        sltu t3, x0, t3
        slli t3, t3, 28
        or   s0, s0, t3
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        # v29, word 1 of vl2re64.v v28
        csrr t0, cycle
        vl2re64.v v28, (a0)
        vmv.v.v v0, v29
        csrr t3, cycle
        sub  t3, t3, t0
        addi t3, t3, -7
        sltu t3, x0, t3
        slli t3, t3, 29
        or   s0, s0, t3

        slli s1, s1, 30
        or   s0, s0, s1
        csrw mailbox, s0
        ecall

        .balign 64
block:  .dword 1, 2, 3, 4, 5, 6, 7, 8
