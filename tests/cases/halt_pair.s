# Halt as the younger of a decode pair
# A push in vmv.v.v, which pairs with a slot 0 instruction, sits at an address
# of 0 mod 8 and the halt word HALT (ECALL or EBREAK) at 4 mod 8 behind it.
# The push completes; the push, the mailbox write and the push after the halt
# must not happen.

        li   t0, 8 << 4
        csrw chdest, t0
        li   a0, words
        vl2re64.v v2, (a0)
        li   t1, 0x4A000000 + TILE
        li   t2, 0xBAD00000 + TILE

        # The CSR write issues alone, so the push heads the next decode pair
        # with the halt word beside it: push at 0x28, halt at 0x2C
        csrw mailbox, t1
        vmv.v.v v31, v2
        .word HALT
        vmv.v.v v31, v3
        csrw mailbox, t2
        vmv.v.v v31, v3
        ecall

        .balign 64
words:  .dword 0x4A00000000000000 + (TILE << 48), 0xBAD0000000000000 + (TILE << 48)
