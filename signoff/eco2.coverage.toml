# Coverage of the eco2 copy, which the three eco2 configurations share (signoff/eco2.common.toml,
# signoff/zbs_150_eco2.toml). From eco2 on, a host request for lmem while no step runs holds the set-point write
# off (zbs_seq.v: sp_host_wait = mem_req & !step_busy & lmem selected, and zbs_sp_in.v's write request is low while
# it is high), so mem_grant = mem_req & !step_busy & !(lmem selected & sp_wr_req) is high whenever mem_req is high
# and no step runs; the register file's branch for a request that waits for its grant (zbs_regs.v, the else of
# "else if (mem_grant)") can no longer be taken.
[[coverage.exclude]]
module = "zbs_regs"
text = ["end else if (mem_grant) begin"]
reason = "from eco2 on a memory request is granted in the first cycle in which no step runs (sp_host_wait holds the set-point write off), so no request waits for its grant"
