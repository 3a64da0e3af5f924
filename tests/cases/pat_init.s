# Address pattern for the store-write reset check
# Writes every word from 0x008 to 0x3FF with its byte address in the low half
# and the complement in the high half.

        j    init

        .org 0x1000
init:   li   a0, 0x008
        li   a1, 0x400
fill:   sw   a0, 0(a0)
        xori t0, a0, -1
        sw   t0, 4(a0)
        addi a0, a0, 8
        bne  a0, a1, fill

        li   t0, 0x9A770000 + TILE
        csrw mailbox, t0
        ecall
