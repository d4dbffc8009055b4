# Engine of twelve lanes
s/^\( *parameter LANES = \)9$/\112/
