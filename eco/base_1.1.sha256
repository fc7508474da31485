# Final DEF, netlist and chain list of release 1.1 as its release run built
# them (commit 878a980), paths below the layout folder. Written by
# make eco-base-digests from that run's build; the ECO stops on a mismatch.
fd8781bd1ef96293e6b9313cde0dbc1e53259774e9cbd8c4dc6d88a5e01a0f18  final/wfu_final.def
b59b4212e89ad8851d1e031ff52be73d018e484f05cdfb52ba7349dd1b8abd95  final/wfu_final.v
c98d18092a8265187af5bde69ae0bb1945d4c6aac9fee407e92bcd14eeb45195  scan_chains.txt
