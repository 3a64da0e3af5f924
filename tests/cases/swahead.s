# Channel flit behind store-write data while loads hold the bank
# The mesh neighbour sends eight groups of an address flit for word
# SWBASE + 64k, a data flit and a channel flit. Loads with a stride of 64
# bytes keep bank 2, the bank of every store-write word, busy between pops.
# The popped words, then the store-written words, go to the mesh port.

        .equ HAMMER, 0x2010
        .equ SWBASE, 0x3010
        .equ RECORD, 0x2800

        li   t0, 8 << 4
        csrw chdest, t0
        li   a0, HAMMER
        li   a3, RECORD
        li   s0, 8

round:  lw   t1, 0(a0)
        lw   t1, 64(a0)
        lw   t1, 0(a0)
        lw   t1, 64(a0)
        lw   t1, 0(a0)
        lw   t1, 64(a0)
        lw   t1, 0(a0)
        lw   t1, 64(a0)
        lw   t1, 0(a0)
        lw   t1, 64(a0)
        lw   t1, 0(a0)
        lw   t1, 64(a0)
        vmv.v.v v2, v30
        vs1r.v v2, (a3)
        addi a3, a3, 8
        addi s0, s0, -1
        bnez s0, round

        # Popped words in order
        li   a3, RECORD
        vl8re64.v v8, (a3)
        vmv.v.v v31, v8
        vmv.v.v v31, v9
        vmv.v.v v31, v10
        vmv.v.v v31, v11
        vmv.v.v v31, v12
        vmv.v.v v31, v13
        vmv.v.v v31, v14
        vmv.v.v v31, v15

        # Store-written words
        li   a4, SWBASE
        li   s0, 8
words:  vl1re64.v v16, (a4)
        addi a4, a4, 64
        addi s0, s0, -1
        vmv.v.v v31, v16
        bnez s0, words

        li   t0, 0x5A000000 + TILE
        csrw mailbox, t0
        ecall

        .org HAMMER
        .dword 1
        .org HAMMER + 64
        .dword 2
