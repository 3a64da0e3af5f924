# Store-write reset check
# A stream of SLOTS data flits was sent to STREAM, word k holding
# 0xC0DE0000 + k in its low half and k in its high half, and the tile was
# reset part way through. Every word from 0x008 to 0x3FF must hold the address
# pattern, except that the stream slots may hold stream words as an unbroken
# run from the first slot. The mailbox gets the error count in [31:16] and
# the number of stream words found in [15:0].

        j    check

        .org 0x1000
check:  li   a0, 0x008
        li   a1, 0x400
        li   a2, STREAM
        li   a3, STREAM + 8 * SLOTS
        li   s0, 0
        li   s1, 0
        li   s2, 1
        li   s3, 0xC0DE0000

word:   lw   t0, 0(a0)
        lw   t1, 4(a0)
        xori t3, a0, -1
        bltu a0, a2, plain
        bgeu a0, a3, plain

        # Stream slot k, counted from STREAM
        sub  t4, a0, a2
        srli t4, t4, 3
        add  t2, s3, t4
        bne  t0, t2, gap
        bne  t1, t4, gap
        beqz s2, bad
        addi s1, s1, 1
        j    next
gap:    li   s2, 0

plain:  bne  t0, a0, bad
        bne  t1, t3, bad
        j    next
bad:    addi s0, s0, 1
next:   addi a0, a0, 8
        bne  a0, a1, word

        slli s0, s0, 16
        or   s0, s0, s1
        csrw mailbox, s0
        ecall
