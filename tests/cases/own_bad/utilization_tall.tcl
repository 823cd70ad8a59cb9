# Stand-in floorplan for the utilization check: 40% and a core twice as tall as it is wide
set utilization 40
set aspect 2.0
