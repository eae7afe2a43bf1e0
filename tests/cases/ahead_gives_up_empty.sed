# Bad case for the block states, applied to rtl/wfec_ctrl_table.v: a block
# that is neither live nor ended is given up without a request when an
# arrival ahead of the window ends it, so all its packets are skipped
/if (retx_expire)$/{
n
/given_up_flag <= 1'b1;/a\
          if (ahead_event && !live_flag && !ended_flag) given_up_flag <= 1'b1;
}
