name,figure,value
deser_engine,bench_axi_writes_per_cycle,0.9417
deser_engine,bench_axi_writes_per_item,0.2572
deser_engine,bench_cycles,7588
deser_engine,bench_long_message_others_retired_per_cycle,0.8066
deser_engine,bench_payload_gbps,347.9
deser_engine,bench_random_order_retired_per_cycle,0.2905
deser_engine,bench_retired_per_cycle,0.9076
deser_engine,bench_short_strings_retired_per_cycle,0.7517
deser_engine,bench_small_objects_retired_per_cycle,0.2108
deser_engine,bench_window_end_ns,6230.4
deser_engine,bench_window_start_ns,2801.2
deser_engine,cell_area_um2,13017.2
deser_engine,core_area_um2,26323.2
deser_engine,die_area_um2,27763.5
deser_engine,excepted_endpoints,0
deser_engine,exceptions,4
deser_engine,hold_slack_ns,0.000597
deser_engine,period_ns,1.176
deser_engine,power_mw,50.8701
deser_engine,setup_slack_ns,-0.044631
deser_engine,synth_cells,75324
deser_engine,timed_endpoints,65408
deser_engine,wire_length_um,748838
