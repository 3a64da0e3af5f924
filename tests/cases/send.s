# Channel sender
# Pushes COUNT flits to port DEST with the header kind KIND and tag TAG,
# cycling through eight words that name the tile, then repeating the first
# word for the remainder of COUNT divided by eight.
# The count word at 0x3F00 may be rewritten by a store-write before a run.

        li   t0, (DEST << 4) | (KIND << 2) | TAG
        csrw chdest, t0
        li   a0, words
        vl8re64.v v0, (a0)
        li   a0, count
        lw   t1, 0(a0)
        andi t3, t1, 7
        andi t1, t1, -8
        beqz t1, tail

loop:   vmv.v.v v31, v0
        addi t1, t1, -8
        vmv.v.v v31, v1
        vmv.v.v v31, v2
        vmv.v.v v31, v3
        vmv.v.v v31, v4
        vmv.v.v v31, v5
        vmv.v.v v31, v6
        vmv.v.v v31, v7
        bnez t1, loop

tail:   beqz t3, done
one:    vmv.v.v v31, v0
        addi t3, t3, -1
        bnez t3, one

done:   li   t2, 0x5E000000 + TILE
        csrw mailbox, t2
        ecall

        .balign 64
words:  .dword 0x5E00000000000000 + (TILE << 48), 0x5E00000000000001 + (TILE << 48)
        .dword 0x5E00000000000002 + (TILE << 48), 0x5E00000000000003 + (TILE << 48)
        .dword 0x5E00000000000004 + (TILE << 48), 0x5E00000000000005 + (TILE << 48)
        .dword 0x5E00000000000006 + (TILE << 48), 0x5E00000000000007 + (TILE << 48)

        .org 0x3F00
count:  .dword COUNT
