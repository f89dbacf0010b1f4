# goals of the placed design, judged by CI: the routed layout's goals on the drop need the routed layout
