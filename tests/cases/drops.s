# Flits that the cluster drops
# Ten flits to port 12, which the switch input drops, and three kind 3 flits
# to tile 1, which its input queue drops, then one flit to the mesh port.
# Lost credits would stall the later pushes.

        li   a0, word
        vl1re64.v v1, (a0)

        li   t0, 12 << 4
        csrw chdest, t0
        vmv.v.v v31, v1
        vmv.v.v v31, v1
        vmv.v.v v31, v1
        vmv.v.v v31, v1
        vmv.v.v v31, v1
        vmv.v.v v31, v1
        vmv.v.v v31, v1
        vmv.v.v v31, v1
        vmv.v.v v31, v1
        vmv.v.v v31, v1

        li   t0, (1 << 4) | (3 << 2)
        csrw chdest, t0
        vmv.v.v v31, v1
        vmv.v.v v31, v1
        vmv.v.v v31, v1

        li   t0, 8 << 4
        csrw chdest, t0
        vmv.v.v v31, v1

        li   t0, 0xD9000000 + TILE
        csrw mailbox, t0
        ecall

        .balign 8
word:   .dword 0xD900000000000001
