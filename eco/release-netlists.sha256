# synthesized netlists of releases 1.0, 1.1 and 1.2, each the tree's synthesis of the tree's RTL
# with the release's eco/release-*.rtl.patch applied; the netlists that the releases were laid out from
0738a3f2fdbb635054aa9b36a9e3f6ef532e18ed4fa91b9cfbe029838b176cfa  build/rel10/synth.v
ffbaf3599d438c12509bbacd3586fa800705ef6c99db5c529ae62da270a7bf93  build/eco/synth.v
11037492c1f68aa50550f052525ae7e759ce132655f15c2b310669b89ca0eec5  build/rel12/synth.v
