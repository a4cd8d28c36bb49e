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
kdtree_builder,bench_worst_stream_tile_cycles,5036
kdtree_builder,cell_area_um2,7625.6
kdtree_builder,core_area_um2,23677.9
kdtree_builder,die_area_um2,24361.4
kdtree_builder,excepted_endpoints,26998
kdtree_builder,exceptions,19
kdtree_builder,hold_slack_ns,0.004194
kdtree_builder,max_delays_ns,11
kdtree_builder,period_ns,1
kdtree_builder,power_mw,59.9736
kdtree_builder,setup_slack_ns,0.030009
kdtree_builder,synth_cells,50941
kdtree_builder,timed_endpoints,45296
kdtree_builder,wire_length_um,472474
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
kdtree_builder_eco,bench_worst_stream_tile_cycles,5036
kdtree_builder_eco,cell_area_um2,7746.41
kdtree_builder_eco,cells_added_removed,153
kdtree_builder_eco,core_area_um2,23677.9
kdtree_builder_eco,die_area_um2,24361.4
kdtree_builder_eco,excepted_endpoints,26998
kdtree_builder_eco,exceptions,19
kdtree_builder_eco,hold_slack_ns,0.005531
kdtree_builder_eco,max_delays_ns,11
kdtree_builder_eco,period_ns,1
kdtree_builder_eco,power_mw,60.2979
kdtree_builder_eco,setup_slack_ns,0.015692
kdtree_builder_eco,synth_cells,54554
kdtree_builder_eco,timed_endpoints,45296
kdtree_builder_eco,wire_length_um,473196
