/^ *- eco_u_merger_drop_count_0_next /,/;$/{
/^ *\(+ ROUTED\|NEW\).*;$/c\
      ;
/^ *\(+ ROUTED\|NEW\)/d
}
