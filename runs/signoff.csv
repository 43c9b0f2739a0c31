name,figure,value
deser_engine,bench_axi_writes_per_cycle,0.9421
deser_engine,bench_axi_writes_per_item,0.2567
deser_engine,bench_cycles,6986
deser_engine,bench_long_message_others_retired_per_cycle,0.7797
deser_engine,bench_payload_gbps,351
deser_engine,bench_random_order_retired_per_cycle,0.2877
deser_engine,bench_retired_per_cycle,0.912
deser_engine,bench_short_strings_retired_per_cycle,0.751
deser_engine,bench_small_objects_retired_per_cycle,0.2012
deser_engine,bench_window_end_ns,6927.8
deser_engine,bench_window_start_ns,2623.7
deser_engine,cell_area_um2,13005.7
deser_engine,core_area_um2,26301
deser_engine,die_area_um2,27740.5
deser_engine,excepted_endpoints,0
deser_engine,exceptions,4
deser_engine,hold_slack_ns,-0.003059
deser_engine,period_ns,1.176
deser_engine,power_mw,51.2554
deser_engine,setup_slack_ns,-0.074635
deser_engine,synth_cells,74922
deser_engine,timed_endpoints,65408
deser_engine,wire_length_um,742860
