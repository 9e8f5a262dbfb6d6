# Clock report case: a skew target looser than the specification's, which
# the report must refuse
set tight(skew_ps) 100.0
