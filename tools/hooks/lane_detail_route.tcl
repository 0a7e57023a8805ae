# Lane route check

# laypnr's router counts the violations left with the fill in place and routes nothing.
detailed_route -check_only -output_drc [report_path route_check.rpt]
flow::say "[route_violations [report_path route_check.rpt]] routing violations with fill in place"
