# Channel forwarder
# Forwards COUNT channel flits from v30 to port PORT.
# The count word at 0x3F00 may be rewritten by a store-write before a run.

        li   t0, PORT << 4
        csrw chdest, t0
        li   a0, count
        lw   t1, 0(a0)
        andi t3, t1, 7
        andi t1, t1, -8
        beqz t1, tail

        # Eight flits in eight cycles: each scalar pairs with a vmv.v.v
loop:   vmv.v.v v31, v30
        addi t1, t1, -8
        vmv.v.v v31, v30
        vmv.v.v v31, v30
        vmv.v.v v31, v30
        vmv.v.v v31, v30
        vmv.v.v v31, v30
        vmv.v.v v31, v30
        vmv.v.v v31, v30
        bnez t1, loop

tail:   beqz t3, done
one:    vmv.v.v v31, v30
        addi t3, t3, -1
        bnez t3, one

done:   li   t2, 0xF0D00000 + TILE
        csrw mailbox, t2
        ecall

        .org 0x3F00
count:  .dword COUNT
