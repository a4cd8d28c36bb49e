name,figure,value
kdtree_builder,bench_duplicates_cycles,4820
kdtree_builder,bench_generated_duplicates_cycles,4833
kdtree_builder,bench_generated_sorted_cycles,5100
kdtree_builder,bench_generated_sorted_unskewed_cycles,5125
kdtree_builder,bench_generated_structured_cycles,5073
kdtree_builder,bench_generated_structured_unskewed_cycles,6120
kdtree_builder,bench_generated_voxel_block_cycles,4820
kdtree_builder,bench_generated_voxel_block_unskewed_cycles,6760
kdtree_builder,bench_generated_worst_emission_cycles,5504
kdtree_builder,bench_sorted_cycles,5074
kdtree_builder,bench_structured_cycles,4912
kdtree_builder,bench_tile_cycles,4540
kdtree_builder,bench_voxel_block_cycles,4820
kdtree_builder,bench_worst_emission_cycles,5537
kdtree_builder,cell_area_um2,7737.78
kdtree_builder,core_area_um2,23677.9
kdtree_builder,die_area_um2,24361.4
kdtree_builder,excepted_endpoints,26788
kdtree_builder,exceptions,19
kdtree_builder,hold_slack_ns,0.003717
kdtree_builder,max_delays_ns,11
kdtree_builder,period_ns,1
kdtree_builder,power_mw,60.2751
kdtree_builder,setup_slack_ns,0.028685
kdtree_builder,synth_cells,50897
kdtree_builder,timed_endpoints,44946
kdtree_builder,wire_length_um,503925
kdtree_builder_eco,bench_duplicates_cycles,4820
kdtree_builder_eco,bench_generated_duplicates_cycles,4833
kdtree_builder_eco,bench_generated_sorted_cycles,5100
kdtree_builder_eco,bench_generated_sorted_unskewed_cycles,5125
kdtree_builder_eco,bench_generated_structured_cycles,5073
kdtree_builder_eco,bench_generated_structured_unskewed_cycles,6120
kdtree_builder_eco,bench_generated_voxel_block_cycles,4820
kdtree_builder_eco,bench_generated_voxel_block_unskewed_cycles,6760
kdtree_builder_eco,bench_generated_worst_emission_cycles,5504
kdtree_builder_eco,bench_sorted_cycles,5074
kdtree_builder_eco,bench_structured_cycles,4912
kdtree_builder_eco,bench_tile_cycles,4540
kdtree_builder_eco,bench_voxel_block_cycles,4820
kdtree_builder_eco,bench_worst_emission_cycles,5537
kdtree_builder_eco,cell_area_um2,7865.04
kdtree_builder_eco,cells_added_removed,163
kdtree_builder_eco,core_area_um2,23677.9
kdtree_builder_eco,die_area_um2,24361.4
kdtree_builder_eco,excepted_endpoints,26788
kdtree_builder_eco,exceptions,19
kdtree_builder_eco,hold_slack_ns,0.005304
kdtree_builder_eco,max_delays_ns,11
kdtree_builder_eco,period_ns,1
kdtree_builder_eco,power_mw,60.6001
kdtree_builder_eco,setup_slack_ns,0.019653
kdtree_builder_eco,synth_cells,55704
kdtree_builder_eco,timed_endpoints,44946
kdtree_builder_eco,wire_length_um,502787
