# Check after the march test
# Counts the nonzero words in 0x400 to 0x4FF, which the march test leaves at
# zero, then echoes one channel flit to the mesh port. The mailbox gets
# 0xB1570000 plus the count.

        li   a0, 0x400
        li   a1, 0x500
        li   s0, 0
count:  lw   t0, 0(a0)
        lw   t1, 4(a0)
        or   t0, t0, t1
        sltu t0, x0, t0
        add  s0, s0, t0
        addi a0, a0, 8
        bne  a0, a1, count

        li   t0, 8 << 4
        csrw chdest, t0
        vmv.v.v v31, v30

        li   t0, 0xB1570000
        or   s0, s0, t0
        csrw mailbox, s0
        ecall
