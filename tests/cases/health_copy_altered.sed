# Health copy 1's word w takes its clock from the enable of word w + 1, so a write lands in the wrong word of that copy alone
s/^\( *\)\.enable(health_enable\[word\]),$/\1.enable(health_enable[copy == 1 ? (word + 1) % 32 : word]),/
