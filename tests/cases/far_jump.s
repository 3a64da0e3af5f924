# Jumps and loops at high addresses
# JAL to code at addresses with each of bits 9 to 13 set, a loop there that
# runs from the fetch buffer, and JALR back. The loop folds its count and its
# address into a checksum, which goes to the mailbox and the mesh port.

        li   t0, 8 << 4
        csrw chdest, t0
        li   s0, TILE + 1
        li   a0, checksum

        jal  ra, far_0200
        jal  ra, far_0400
        jal  ra, far_0600
        jal  ra, far_0800
        jal  ra, far_0a00
        jal  ra, far_0c00
        jal  ra, far_0e00
        jal  ra, far_1000
        jal  ra, far_1a00
        jal  ra, far_2000
        jal  ra, far_2e00
        jal  ra, far_3000
        jal  ra, far_3600
        jal  ra, far_3a00
        jal  ra, far_3e00

        # Checksum out
        sw   s0, 0(a0)
        vl1re64.v v2, (a0)
        vmv.v.v v31, v2
        csrw mailbox, s0
        ecall

        .balign 64
checksum:
        .dword 0

        .org 0x0200
far_0200:
        li   t1, 3
loop_0200:
        slli t2, s0, 5
        add  s0, s0, t2
        addi s0, s0, 0x20
        addi t1, t1, -1
        bnez t1, loop_0200
        auipc t3, 0
        xor  s0, s0, t3
        ret

        .org 0x0400
far_0400:
        li   t1, 4
loop_0400:
        slli t2, s0, 5
        add  s0, s0, t2
        addi s0, s0, 0x40
        addi t1, t1, -1
        bnez t1, loop_0400
        auipc t3, 0
        xor  s0, s0, t3
        ret

        .org 0x0600
far_0600:
        li   t1, 5
loop_0600:
        slli t2, s0, 5
        add  s0, s0, t2
        addi s0, s0, 0x60
        addi t1, t1, -1
        bnez t1, loop_0600
        auipc t3, 0
        xor  s0, s0, t3
        ret

        .org 0x0800
far_0800:
        li   t1, 6
loop_0800:
        slli t2, s0, 5
        add  s0, s0, t2
        addi s0, s0, 0x80
        addi t1, t1, -1
        bnez t1, loop_0800
        auipc t3, 0
        xor  s0, s0, t3
        ret

        .org 0x0a00
far_0a00:
        li   t1, 3
loop_0a00:
        slli t2, s0, 5
        add  s0, s0, t2
        addi s0, s0, 0xa0
        addi t1, t1, -1
        bnez t1, loop_0a00
        auipc t3, 0
        xor  s0, s0, t3
        ret

        .org 0x0c00
far_0c00:
        li   t1, 4
loop_0c00:
        slli t2, s0, 5
        add  s0, s0, t2
        addi s0, s0, 0xc0
        addi t1, t1, -1
        bnez t1, loop_0c00
        auipc t3, 0
        xor  s0, s0, t3
        ret

        .org 0x0e00
far_0e00:
        li   t1, 5
loop_0e00:
        slli t2, s0, 5
        add  s0, s0, t2
        addi s0, s0, 0xe0
        addi t1, t1, -1
        bnez t1, loop_0e00
        auipc t3, 0
        xor  s0, s0, t3
        ret

        .org 0x1000
far_1000:
        li   t1, 6
loop_1000:
        slli t2, s0, 5
        add  s0, s0, t2
        addi s0, s0, 0x100
        addi t1, t1, -1
        bnez t1, loop_1000
        auipc t3, 0
        xor  s0, s0, t3
        ret

        .org 0x1a00
far_1a00:
        li   t1, 3
loop_1a00:
        slli t2, s0, 5
        add  s0, s0, t2
        addi s0, s0, 0x1a0
        addi t1, t1, -1
        bnez t1, loop_1a00
        auipc t3, 0
        xor  s0, s0, t3
        ret

        .org 0x2000
far_2000:
        li   t1, 4
loop_2000:
        slli t2, s0, 5
        add  s0, s0, t2
        addi s0, s0, 0x200
        addi t1, t1, -1
        bnez t1, loop_2000
        auipc t3, 0
        xor  s0, s0, t3
        ret

        .org 0x2e00
far_2e00:
        li   t1, 5
loop_2e00:
        slli t2, s0, 5
        add  s0, s0, t2
        addi s0, s0, 0x2e0
        addi t1, t1, -1
        bnez t1, loop_2e00
        auipc t3, 0
        xor  s0, s0, t3
        ret

        .org 0x3000
far_3000:
        li   t1, 6
loop_3000:
        slli t2, s0, 5
        add  s0, s0, t2
        addi s0, s0, 0x300
        addi t1, t1, -1
        bnez t1, loop_3000
        auipc t3, 0
        xor  s0, s0, t3
        ret

        .org 0x3600
far_3600:
        li   t1, 3
loop_3600:
        slli t2, s0, 5
        add  s0, s0, t2
        addi s0, s0, 0x360
        addi t1, t1, -1
        bnez t1, loop_3600
        auipc t3, 0
        xor  s0, s0, t3
        ret

        .org 0x3a00
far_3a00:
        li   t1, 4
loop_3a00:
        slli t2, s0, 5
        add  s0, s0, t2
        addi s0, s0, 0x3a0
        addi t1, t1, -1
        bnez t1, loop_3a00
        auipc t3, 0
        xor  s0, s0, t3
        ret

        .org 0x3e00
far_3e00:
        li   t1, 5
loop_3e00:
        slli t2, s0, 5
        add  s0, s0, t2
        addi s0, s0, 0x3e0
        addi t1, t1, -1
        bnez t1, loop_3e00
        auipc t3, 0
        xor  s0, s0, t3
        ret
