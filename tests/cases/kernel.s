# Sustained kernel on a ring of tiles

        .equ ITERATIONS, 8
        .equ PRIME, 6
        .equ DATA, 0x1000
        .equ DATA_END, DATA + 128 * (ITERATIONS + 1)
        .equ ZEROS, 0x0f00
        .equ RESULT, 0x0f40

# Send to the next tile, kind 0
        li t0, ((TILE + 1) % 8) << 4
        csrw chdest, t0

# Fill A and B blocks, one B block past the end, with BF16 values from 0.5 to 16
        li t0, DATA
        li t1, DATA_END
        li t2, 0x3f103f00 + TILE * 0x00100010
        li t3, 0x3f303f20 + TILE * 0x00100010
        li t4, 0x00030001
        li t5, 0x00070005
fill:   sw t2, 0(t0)
        sw t3, 4(t0)
        add t2, t2, t4
        add t3, t3, t5
        addi t0, t0, 8
        bne t0, t1, fill

# Clear the accumulators and load buffer B
        li t0, ZEROS
        vl8re64.v v8, (t0)
        li a0, DATA
        li a1, DATA + 128 * ITERATIONS
        li a2, DATA + 64
        vl8re64.v v16, (a2)
        addi a2, a2, 128

# Prime the ring with one flit per cycle of tile-to-tile latency, so that
# forwarded flits never wait on themselves and the ring keeps a flit a cycle
        li t0, PRIME
        beqz t0, primed
prime:  vmv.v.v v31, v16
        addi t0, t0, -1
        bnez t0, prime
primed:

        .balign 8
loop:   vmv.v.v v31, v16
        vfwmaccbf16.vv v8, v30, v17
        vl8re64.v v0, (a0)
        vmv.v.v v31, v30
        vmv.v.v v31, v18
        vfwmaccbf16.vv v10, v30, v19
        addi a0, a0, 128
        vmv.v.v v31, v30
        vmv.v.v v31, v20
        vfwmaccbf16.vv v12, v30, v21
        vmv.v.v v31, v30
        vmv.v.v v31, v22
        vfwmaccbf16.vv v14, v30, v23
        vmv.v.v v31, v30
        vmv.v.v v31, v0
        vfwmaccbf16.vv v8, v30, v1
        vl8re64.v v16, (a2)
        vmv.v.v v31, v30
        vmv.v.v v31, v2
        vfwmaccbf16.vv v10, v30, v3
        addi a2, a2, 128
        vmv.v.v v31, v30
        vmv.v.v v31, v4
        vfwmaccbf16.vv v12, v30, v5
        vmv.v.v v31, v30
        vmv.v.v v31, v6
        vfwmaccbf16.vv v14, v30, v7
        vmv.v.v v31, v30
        bne a0, a1, loop

# Sum the accumulators and fold them into the mailbox
        vfadd.vv v8, v8, v10
        vfadd.vv v12, v12, v14
        vfadd.vv v8, v8, v12
        li t0, RESULT
        vs2r.v v8, (t0)
        li a0, 0
        addi t1, t0, 16
sum:    lw t2, 0(t0)
        xor a0, a0, t2
        addi t0, t0, 4
        bne t0, t1, sum

# Take the priming flits back and fold them in too
        li t3, PRIME
        li t1, RESULT
drain:  beqz t3, drained
        vmv.v.v v24, v30
        vs1r.v v24, (t1)
        lw t2, 0(t1)
        xor a0, a0, t2
        lw t2, 4(t1)
        xor a0, a0, t2
        addi t3, t3, -1
        j drain
drained:
        csrw mailbox, a0
        ecall

        .org ZEROS
        .dword 0, 0, 0, 0, 0, 0, 0, 0
