# JAL in the last word of the store
# A JAL at 0x3FFC links 0x4000, the 14-bit program counter plus four without
# wrapping. The code at its target sends the link to the mailbox and the mesh
# port.

        li   t0, 8 << 4
        csrw chdest, t0
        li   a0, link
        j    top

target:
        sw   t5, 0(a0)
        vl1re64.v v2, (a0)
        vmv.v.v v31, v2
        csrw mailbox, t5
        ecall

        .balign 64
link:
        .dword 0

        .org 0x3ffc
top:
        jal  t5, target
