# Channel instructions on wrong paths
# Eight forward branches, predicted not taken and taken, jump over a pair of
# pushes and a pair of pops; on the ninth pass they fall through. A loop that
# forwards one flit an iteration then exits through a mispredicted backward
# branch. Credits and flits lost on the wrong paths would stall the last
# pushes, or change the words that reach the mesh port.

        li   t0, 8 << 4
        csrw chdest, t0
        li   a0, words
        vl2re64.v v2, (a0)

        li   t0, 9
again:   addi t0, t0, -1
        bnez t0, over_push
        vmv.v.v v31, v2
        vmv.v.v v31, v3
over_push:
        bnez t0, over_pop
        vmv.v.v v4, v30
        vmv.v.v v5, v30
over_pop:
        bnez t0, again

        vmv.v.v v31, v4
        vmv.v.v v31, v5

        # Forward eight flits, one an iteration
        li   t1, 8
relay:  vmv.v.v v31, v30
        addi t1, t1, -1
        bnez t1, relay

        # The rest of the sixteen
        vmv.v.v v31, v30
        vmv.v.v v31, v30
        vmv.v.v v31, v30
        vmv.v.v v31, v30
        vmv.v.v v31, v30
        vmv.v.v v31, v30

        li   t0, 0x3B000000 + TILE
        csrw mailbox, t0
        ecall

        .balign 16
words:  .dword 0x3B00000000000002, 0x3B00000000000003
